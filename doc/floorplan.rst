Top-level floorplan
===================

The top places the eight hardened stops in two rows of four around a central
spine. The upper row holds stops 0 to 3 from west to east in R0, and the lower
row holds stops 4 to 7 from east to west in R180, so that stop 4 sits under
stop 3 and stop 7 under stop 0. The top's own cells sit in three bands of
rows: the north strip over the upper row, the south strip under the lower row
and the spine between the rows. The floorplan script
(``flow/top/floorplan.tcl``) finds every size below by query, from the stop's
abstract and the synthesized netlist, so the same script serves each new stop
outline.

The figures below are those of the final routed stop, 117.720 x 58.860 um at
``IFT_DEPTH`` = 48, and of the top built over it (stop-route-11 and
top-route-07). The last section compares them with the earlier outlines.

Die outline
-----------

Along x the die holds a U-turn channel at each end, four stops and three
channels between them. Along y it holds the two strips, the two stop rows,
the spine and a halo of two rows (0.54 um) between each band of rows and the
stops.

=========================== =========== ==========================================
Part along x                Size (um)   Reason
=========================== =========== ==========================================
west U-turn channel         9.072       9 um set, rounded to sites, then on track
four stops                  4 x 117.720 stop outline
three channels in a row     3 x 2.376   row pitch rounded up to the track period
lower row offset            0           the R180 pins already lie on the M5 tracks
east U-turn channel         9.018       9 um set, rounded to sites
**die width**               496.098
=========================== =========== ==========================================

=========================== =========== ==========================================
Part along y                Size (um)   Reason
=========================== =========== ==========================================
core margin, south          1.08        four rows
south strip                 5.40        20 rows, see Strips
halo                        0.54
lower stop row              58.86       stop outline
halo                        0.54
spine                       10.80       40 rows, see Spine
halo                        0.54
upper stop row              58.86       stop outline
halo                        0.54
north strip                 3.51        13 rows
core margin, north          1.08
**die height**              141.75
=========================== =========== ==========================================

The die is therefore 496.1 x 141.8 um, 70,322 um2, of which the stops take
55,432 um2 (79%). Both U-turn channels stay under the 10 um that the
specification allows.

Stops
-----

Every stop lies on the site and row grid, and its pins also lie on the top's
tracks, so that each hop in a row is one straight wire. The stop's ring pins
sit on M4 tracks (0.048 um) and its agent and spine pins on M5 tracks
(0.048 um), while rows repeat every 0.27 um and sites every 0.054 um. A stop
can therefore land on its M4 tracks only every 2.16 um in y and on its M5
tracks every 0.432 um in x. R180 moves the pins by part of a track against
R0, so the script searches each row apart and takes the nearest legal place.

The stop plus the 2.16 um channel that the floorplan asks for is 119.880 um, which is not
a whole number of track periods, and the stops after the first in a row would
then miss their tracks. The script rounds the row pitch up to 278 periods
(120.096 um), so the channel in a row is 2.376 um. At this stop width the
turned stops land on their tracks directly under the upper row, so both rows
start at the same x and both U-turn channels are the same in the two rows.

======= ========= ========= ======
Stop    x (um)    y (um)    Orient
======= ========= ========= ======
u_stop0 9.072     77.760    R0
u_stop1 129.168   77.760    R0
u_stop2 249.264   77.760    R0
u_stop3 369.360   77.760    R0
u_stop4 369.360   7.020     R180
u_stop5 249.264   7.020     R180
u_stop6 129.168   7.020     R180
u_stop7 9.072     7.020     R180
======= ========= ========= ======

Positions are the lower left corner of each placed outline (top-route-07).
Stops are placed FIRM. No rows lie under a stop or in its halo.

Channels
--------

A hop between neighbours in a row is a straight M4 wire between pins at the
same height, so the 2.376 um channel only has to give the router room to reach
both pins. A U-turn carries 344 wires (258 on the request rail, 86 on the
partial-response rail) vertically past the row end. M3, M5 and M7 give 64
tracks per um, and the M7 supply straps take about a third of M7, so the 9 um
channel is filled to about 64%. Spine rows stop where the stops stop, so that
no cell stands in a U-turn channel.

All 2,752 nets that a stop drives into another stop, and every wire from a
stop to its clamps, are kept as plain wires (no buffer). The final stage
counts the ring nets again on the routed design and finds no top cell on any
of them.

Strips
------

Each strip segment spans one stop and one channel, 120.096 um. It holds the
stop's agent-port registers, its clamps, its clamp enable register
(``u_iso_controlN``) and one buffer for every one of its 538 agent pins. The
worst segment holds 189.5 um2 (top-route-07), with every flop counted as its
scan twin and every port buffer as a BUFx2. At 50% this needs 3.16 um, or 12
rows. A strip must also hold one M8 pair of VDD and VSS, which the grid
generator places only where 3.4 um are free, so the north strip takes 13 rows
(3.51 um). The south strip takes 7 more rows, because the lower row can only
sit on its tracks 2.16 um apart, and it ends at 20 rows (5.40 um).

After placement in top-route-07 the north strip segments are 47% to 48% full
and the south ones 31%, since the south strip has seven rows more. The hold
buffers on the agent inputs (see Clock tree) are added later, once the fences
are lifted.

Spine
-----

The spine height is set by its pins. 159 ports leave on the west edge. On M4
and M6, each on every second track, they fit 18.2 to the um, which with one
row free at each edge needs 35 rows. The search that puts the upper row on its
tracks adds 5 rows, for 40 rows (10.8 um).

The middle of the spine holds three boxes side by side, each sized for 55% of
its cells. The clock root sits at the centre of the stops.

============ ======================================== ========= ============= ===========
Box          Modules                                  Cells um2 x (um)        Width (um)
============ ======================================== ========= ============= ===========
spine_apb    u_apb_regs, u_cfg_shadow,                316.5     192.3 - 245.6 53.3
             u_pclk_reset_sync
spine_root   u_power_seq, u_clk_reset_sync,           29.8      245.6 - 250.6 5.0
             u_stop_clock_gate0 to 7
spine_status u_ring_status                            319.9     250.6 - 304.4 53.9
============ ======================================== ========= ============= ===========

Each stop's reset pipeline and status clamps go in a spine column under its
spine pins, one for stop N and stop 7-N below it together, and cut back where
it would reach into the middle boxes. Boxes and fill are those of
top-route-07, in which placement left the middle boxes 60% to 63% full.

Regions
-------

Every region is a fence during placement. Its members must stay inside, and
other cells are kept out.

============== ================================ ==============================
Region         Members                          Box
============== ================================ ==============================
strip0 to 3    u_agent_portN, u_port_clampN,    north strip over stop N
               u_iso_controlN, buffers of the
               agtN ports
strip4 to 7    the same for stops 4 to 7        south strip under stop N
spine_apb,     see Spine                        middle of the spine
spine_root,
spine_status
spine_column0  reset pipeline and status        spine under the spine pins of
to 3           clamps of stops N and 7-N        stops N and 7-N
============== ================================ ==============================

Because a fence keeps other cells out, the few cells that synthesis leaves at
the top level join the region of most of their neighbours, and each buffer
that a repair adds in placement joins the fence that it stands in. A repeater
outside every fence stays free, so that long wires keep their buffers in
place. The scan flops keep the fence of the flop that they replace.

The clock tree stage lifts the fences. Clock and hold buffers join no fence,
and the strips, which are fenced over their whole length, would otherwise push
every leaf buffer of the strip registers into the spine, 40 um and more from
its loads. In a first tree with the fences in place the top's registers spread
over 469 ps.

Pins
----

Each agent pin of stop N leaves on the north edge (stops 0 to 3) or the south
edge (stops 4 to 7) on M5, at the x of the stop's own pin of the same name.
The top's pins thus follow the stop's port order, and a strip net crosses the
strip without a jog. Under R180 the lower row's pins run east to west.

The other 159 ports (APB, clocks, resets, regulator, ``agt_ready`` and scan)
leave on the west edge, centred on the spine, in the order of the netlist's
ports from the north. They alternate between M4 and M6 on every second track.

Scan
----

The top's 3,116 flops become scan flops after the floorplan and are stitched
by location after a first placement, in two chains (top-route-07):

* chain 32, the 2,663 clk flops, runs as a loop from the west pins along the
  north strip, takes the spine's flops where it passes the middle, and comes
  back along the south strip
* chain 33, the 453 pclk flops of the APB block, runs column by column through
  its box

The four flops of the two reset synchronizers have an asynchronous clear and
no scan twin, so they stay out of the chains. Every synchronizer's first stage
is followed in its chain by its own second stage, so no chain ends on a first
stage and no other flop hangs on one. The stops' chains pass the top from
``scan_in[4N+3:4N]`` to the stop and back through the status clamps to
``scan_out[4N+3:4N]``.

Clock tree
----------

The clock enters on the west edge, and the tree starts from one root buffer at
the centre of the spine, beside the eight stop clock gates. The tree builder
reads each stop's insertion delay from the clock tree path arcs of its timing
model (177 to 179 ps at SS and about 96 ps at FF) and drives the stop's clock
pin that much earlier than the top's registers, so the stop registers and the
top's agent-port registers see the same arrival. At SS the top's registers
sit about 514 ps after the clock port, and the stop clock pins 330 to 343 ps.

========================================= ============ ==========
Figure (top-route-07, routed), ps         SS           FF
========================================= ============ ==========
mean arrival, agent-port registers        513.9        289.8
agent-port registers against their mean   -14.0..13.5  -6.8..8.9
stop registers against that mean          -5.3..6.6    -3.6..6.3
========================================= ============ ==========

In shift both clocks run at 100 MHz in phase and are timed together. The pclk
tree alone reaches its registers about 220 ps after its port, 300 ps before
the clk registers, and every pclk to clk path of the configuration handshake
then missed hold in shift by up to 224 ps. Buffers ahead of the pclk tree
(nine BUFx4 at the west end of the spine in top-route-07) bring its registers
to 30 ps or less before the mean clk arrival at SS, 547.0 against 559.5 ps
after the tree. They are left a little early because the clk to pclk paths of
the status snapshot are shorter than the pclk to clk paths of the handshake.
Every path of top-route-07 meets hold in shift, by 10.1 ps at FF at the
worst.

Every agent input is budgeted from the mean register arrival with no delay at
all, so with the derates it needs about 40 ps of hold padding at FF. Hold
repair may use the kit's hold buffers (HB1 to HB4), which the flow otherwise
bars as weak cells. In top-route-07 they are 7,989 of the top's 27,214 cells,
most of them on the agent inputs.

Power grid
----------

The top's rows are on VDD. The stops' VDD_RING and VSS pins are M6 straps,
which the top joins from M7. M8 and M9 carry only supply.

======= ====================== ========== ============= ===========================
Layer   Nets                   Width (um) Pitch (um)    Where
======= ====================== ========== ============= ===========================
M1, M2  VDD, VSS               0.018      rails         strips and spine
M6      VDD_RING, VSS          stop pins  stop's own    in the stops
M7      VDD_RING, VSS, VDD     0.544      5.4 per set   whole die
M8      VDD_RING, VSS          2.0        6.0 per pair  over each stop row, 9 pairs
M8      VDD, VSS               0.96       3.0 per pair  over the strips (1 pair
                                                        each) and spine (3 pairs)
M9      VDD_RING, VDD, VSS     2.3        10.0 per set  whole die
======= ====================== ========== ============= ===========================

Each M7 strap meets its own net below: VDD_RING and VSS on the stops' M6
straps, VDD and VSS on the rails of the strips and the spine, which join M7
through via stacks. M8 straps are 1 um apart where they are 1 um wide or
more, and 0.5 um apart below that. M8 is at its widest (2 um) and densest
(6 um pitch) over the stops. The three M9 straps of a set share its 10 um
evenly and stand 1.03 um apart, since wires as long as the die need 1 um.
All via arrays from M6 up to M7, and the stacks from the rails to M7, use a cut
pitch of 0.078 um (V6 spacing), and the M8 to M9 vias 0.114 um.

The grid was first drawn with 1.6 um straps on M8 (8 um pitch) and M9, and
with one feed point per strap under a bump. With each stop drawing 11.9 mW
from VDD_RING in the sustained workload, sign-off measured 3.11% of drop on
VDD_RING and 2.23% on VSS, at the middle of the lower stops, against the 2.0%
that the specification gives the top. With the wider straps and the feed
points along each pad (see Bumps), sign-off measures the drop below on the
final layout (top-signoff-06).

======== ============ ========== ============
Net      Power (mW)   Drop (mV)  Drop (%)
======== ============ ========== ============
VDD      7.6          5.4        0.77
VDD_RING 97.6         12.0       1.72
VSS      105.2        10.1       1.44
======== ============ ========== ============

The stops draw their current at their M6 pins, since their timing views
carry no power, so the stops' own drop comes on top. The tile's share is
0.4%, and the tile measures 0.27% on VDD_RING and 0.33% on VSS
(stop-signoff-06).

Bumps
-----

The bump array has a 50 um pitch and pads of 16 um, so a pad centre must lie
8 um inside the die. That allows 10 columns and 3 rows, centred on the die
(top-route-07):

* columns at x = 23.049 + 50 i um, i = 0 to 9
* rows at y = 20.875 + 50 j um, j = 0 to 2
* the bump in column i and row j is on net (i + j) mod 3 of VDD_RING, VDD, VSS

Each M9 set is placed so that its VDD strap lies under the centre of each bump
column, with VDD_RING 3.33 um to the west and VSS 3.33 um to the east. A pad
then covers two M9 straps of VDD_RING (x - 3.33 and x + 6.67), one of VDD (x)
and two of VSS (x + 3.33 and x - 6.67). A pad joins each of these straps over
the 16 um that it covers, so the drop analysis feeds every such strap at five
points, 3.2 um apart, along the pad: 100 points for VDD_RING, 50 for VDD and
100 for VSS. The floorplan stage writes them as a ``[power]`` table
(``power_sources.toml``) and the bump list (``bumps.rpt``) into its report
folder, from the straps as built (``flow/top/bumps.tcl``), and the sign-off
configuration carries the same points.

Earlier outlines
----------------

============================== ============== ============== ============== ============== ==============
Figure                         Planning       First tile     Routed tile    Records        Final tile
============================== ============== ============== ============== ============== ==============
stop (um)                      95.04 x 47.52  110.32 x 55.08 116.32 x 57.78 117.88 x 58.86 117.72 x 58.86
die (um)                       404.9 x 120.2  465.9 x 133.9  490.9 x 138.5  496.5 x 141.8  496.1 x 141.8
channel in a row (um)          2.16           2.16           2.484          2.214          2.376
U-turn channels (um)           9.07, 9.02     9.07, 9.02     9.07, 9.02     9.07, 9.02     9.07, 9.02
north and south strip rows     15, 22         14, 18         13, 16         13, 20         13, 20
spine rows                     40             40             40             40             40
bumps                          8 x 3          9 x 3          10 x 3         10 x 3         10 x 3
============================== ============== ============== ============== ============== ==============

The records column is the routed tile after the claim-interval records were
added to the RTL (stop-route-07 and top-route-04). The final tile is three
sites narrower, since the RTL change that withholds an outcome with a
side-band parity error (be141e5) synthesized 4.4 um2 smaller (stop-route-11
and top-route-07). Its turned row needs no offset, so the lower row's U-turn
channels now equal the upper row's.
