Ring stop budgets
=================

The ring stop is hardened once and placed eight times, so its outline, its
pins and its share of every cycle that crosses its edge are fixed for all
copies. This note derives them. The sizes come from the synthesis of the
final RTL at ``IFT_DEPTH`` = 48 and its placement (stop-route-11). Where they
differ from the planning outline in the specification, the measured figure
holds.

Size
----

The core is sized from the synthesized cell area, with every flop counted as
its scan twin, since the scan stage swaps all of them (an SDFHx1 is 0.073 um2
larger than a DFFHQNx1). The die, not the core, has the tile's 2:1 aspect,
because the die is what the top places. With core area *T*, core width *w*,
core height *h* and margin *m*, the die is 2:1 when w + 2m = 2(h + 2m), which
with w h = T gives

   2h² + 2mh - T = 0

The height is rounded to an even number of 0.27 um rows, so that both outer
rails are VSS and a copy turned by R180 in the lower row looks the same from
outside. The width is then rounded up to whole 0.054 um sites.

============================== ================ ==============================
Figure                         Value            Source
============================== ================ ==============================
cells                          27,131           synthesis
flops                          5,233            synthesis, all of them scanned
clock gates                    96               synthesis (ICGx1)
cell area                      3,681 um2        synthesis
scan twins                     +381 um2         5,233 flops
sized area                     4,062 um2
core at 62%                    6,552 um2        115.56 x 56.70 um, 210 rows
margin                         1.08 um          four rows, at every edge
die                            117.72 x 58.86   2.00 : 1
placed utilization             66.9%            cells and taps over the core
============================== ================ ==============================

Utilization in this note means the sized area over the core, which is what
sets the cost of eight copies. Taps, port buffers and timing repair add 4.9
points by the end of placement, and the clock tree and hold repair will add
more. The floorplan check allows the placed figure up to 69%.

The tile is 24% wider and 24% taller than the planning outline of 95 x 47.5
um, which assumed 3,700 flops. At 48 table entries per rail it holds 5,233.
The first synthesis of the same table depth had 26,388 cells and 5,063 flops,
and the records of the claim interval added the rest. The outcome parity
check (be141e5) then took 94 cells and 4.4 um2 off, and the die three sites
of width (117.88 um in stop-route-07).

Pins
----

Every pin is placed by a query over the netlist's ports, in the order of the
netlist's header and bit 0 first. A ring pin faces its partner on the
neighbouring stop at the same height, so each hop is one straight wire.
Rail 0 takes the lower half of the west and east edges and rail 1 the upper
half, with the request slot below the partial response of the same rail.

====== ================================ ===== ====== ================================
Edge   Ports                            Pins  Layer  Placement
====== ================================ ===== ====== ================================
west   ``req_in_*``, ``presp_out_*``    344   M4     every third track (0.144 um),
                                                     centred on the core
east   ``req_out_*``, ``presp_in_*``    344   M4     at the height of the west partner
north  ``agt_*``                        538   M5     port order, evenly spread
south  ``clk``, ``stop_rst``,           43    M5     port order, evenly spread,
       ``stop_id``, ``cfg_*``,                       ``clk`` in the middle
       ``sts_*``, ``scan_*``,
       ``test_mode``
====== ================================ ===== ====== ================================

Pin counts are those of the tile's abstract (stop-route-11). The supply pins
are the M6 straps of the grid. Nothing of the tile lies above M6.

Port budgets
------------

The clock period is 1000 ps with 30 ps of setup uncertainty, so a path that
crosses the tile's edge has 970 ps to share. Every budget counts from the mean
clock arrival at the registers. The top's tree drives each stop's clock pin
early by the stop's insertion delay, so the stop's registers and the top's
port registers see the same arrival. Each side derates its own cells and wires
by 5% within its share. Inputs are driven by BUFx4_ASAP7_75t_R, the clock
included, and outputs carry 5 fF, except where stated below.

Ring hops
~~~~~~~~~

A hop runs from a slot register in one stop to a register in the next, across
a channel with no cell of the top in it. The 970 ps are split three ways.

- The sending stop gets 150 ps for clock to output: the flop, the inverter
  that its QN-only output needs, and a port buffer strong enough for the
  channel.
- The channel gets 100 ps. The longest wire is a U-turn at a row end. It runs
  from a pin up to 53 um above the stop's lower edge, across the spine and
  back into the turned stop below, about 130 um on M4 and M5 (25 fF and
  2.6 kohm). Its own delay is about 30 ps, and the rest covers the router's
  detours and the slower edge at the far pin.
- The receiving stop keeps 970 - 150 - 100 = 720 ps for the forwarding
  decision, the corrector and the table lookup.

So the input delay of a ring input is 150 + 100 = 250 ps, the output delay of
a ring output is 100 + 720 = 820 ps, and ring outputs carry 25 fF.

Agent side
~~~~~~~~~~

Agent inputs come from the top's agent-port registers in the strip next to
the stop. A register's clock to output at SS is about 70 ps and the strip wire
a few microns, so they get 150 ps and the stop keeps 820 ps.

Agent outputs leave the block through a clamp and a buffer in the top, within
1000 - 450 - 30 = 520 ps of the mean clock arrival. The stop takes 250 ps of
it for its register, inverter and port buffer, and the top keeps 270 ps for
the route, the clamp and the buffer (about 130 ps at SS) with its derate and
margin. The output delay at the stop is therefore 1000 - 30 - 250 = 720 ps.

Spine side
~~~~~~~~~~

``cfg_*`` comes from the top's shadow registers and ``stop_id`` from tie cells,
and ``scan_en``, ``test_mode`` and ``scan_in`` from the top's test ports and
chains, all through the spine and up to about 60 um of buffered wire. They get
350 ps and the stop keeps 620 ps. ``stop_rst`` leaves the last register of the
reset pipeline under the stop's spine pins and gets 250 ps, so the stop keeps
720 ps for the reset tree over its 5,233 flops. ``sts_*`` and ``scan_out``
feed the top's counters and chain clamps, and the stop takes 300 ps for them,
an output delay of 670 ps.

Budget table
~~~~~~~~~~~~

============================== ========== =========== ========== ==========
Ports                          Input (ps) Output (ps) Load       Stop keeps
============================== ========== =========== ========== ==========
``req_in_*``, ``presp_in_*``   250                               720 ps
``req_out_*``, ``presp_out_*``            820         25 fF      150 ps
``agt_*`` inputs               150                               820 ps
``agt_*`` outputs                         720         5 fF       250 ps
``cfg_*``, ``stop_id``,        350                               620 ps
``scan_en``, ``test_mode``,
``scan_in``
``stop_rst``                   250                               720 ps
``sts_*``, ``scan_out``                   670         5 fF       300 ps
============================== ========== =========== ========== ==========

The minimum delays are 0 on every port. Each side then holds its own hold
time against a launch at the mean clock edge, with 10 ps of hold uncertainty.

Modes
~~~~~

The same delays hold in ``func`` (1000 ps) and ``shift`` (10 ns). Sign-off
holds ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``.
The flow leaves both free and times them as spine inputs, so that the shift
paths get hold repair and ``scan_en`` gets its buffer tree.

Power grid
----------

The tile's share of the static drop is 0.4% of the supply, 2.8 mV at 0.7 V.
The estimate is 15 mW at the workload, about 21 mA on VDD_RING, most of it in the
clock of 5,233 flops. The grid has M1 and M2 rails under every row, M5 straps
and M6 straps, both at a 5.4 um pitch, and the M6 straps are the tile's supply
pins.

- Rails. 103 VDD_RING rails of 114 um carry about 1.8 uA per um. An M1 and M2
  rail together have about 28 ohm per um, so half a strap pitch (2.7 um) of
  rail drops 1.8 uA x 28 ohm x 2.7² / 2 = 0.2 mV.
- Vias. Each rail-to-strap stack (V2 to V4, about 46 ohm) carries about 10 uA,
  0.45 mV.
- M5 straps. Each collects about 18 uA per um and is fed by M6 straps 5.4 um
  apart, about 0.3 mV.

The sum, about 1 mV, leaves room for a power figure twice the estimate. The
straps take 4% of the M5 tracks and 11% of the M6 tracks. The routed tile
draws 12.2 mW at the workload and drops 1.86 mV (0.27%) on VDD_RING and
2.32 mV (0.33%) on VSS (stop-signoff-06), within its share but above this
estimate.

The estimate holds only where every rail meets a strap of its net within half
a pitch. At an edge of the core the regular pattern can leave up to 5 um of
rail past the last strap of one net, and the ring port buffers there draw the
most current, so the grid adds one strap of that net 0.3 um inside the edge.
Which net needs it depends on the core width. At 115.7 um VDD_RING missed it
in the east and the drop rose to 0.53% (stop-signoff-03).

Scan
----

The tile has four chains, three of 1,309 flops and one of 1,306
(stop-route-11), cut from the first placement into four strips from west to
east. A chain climbs the west half of its strip and comes down the east half,
so both of its ends lie near the scan pins on the south edge. The scan flop SDFH has only QN, so the shifted bit is
inverted at every stage, and the patterns must allow for that.
