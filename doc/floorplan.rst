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

The figures below are those of the planning outline of the stop,
95.04 x 47.52 um. The last section gives the same floorplan for the stop's
first placed tile.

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
four stops                  4 x 95.04   stop outline
three channels in a row     3 x 2.16    straight hop wires only
lower row offset            0.216       puts the R180 pins on the M5 tracks
east U-turn channel         9.018       9 um set, rounded to sites
**die width**               404.946
=========================== =========== ==========================================

=========================== =========== ==========================================
Part along y                Size (um)   Reason
=========================== =========== ==========================================
core margin, south          1.08        four rows
south strip                 5.94        22 rows, see Strips
halo                        0.54
lower stop row              47.52       stop outline
halo                        0.54
spine                       10.80       40 rows, see Spine
halo                        0.54
upper stop row              47.52       stop outline
halo                        0.54
north strip                 4.05        15 rows
core margin, north          1.08
**die height**              120.15
=========================== =========== ==========================================

The die is therefore 404.9 x 120.2 um, 48,655 um2, of which the stops take
36,130 um2 (74%).

Stops
-----

Every stop lies on the site and row grid, and its pins also lie on the top's
tracks, so that each hop in a row is one straight wire. The stop's ring pins
sit on M4 tracks (0.048 um) and its agent and spine pins on M5 tracks
(0.048 um), while rows repeat every 0.27 um and sites every 0.054 um. A stop
can therefore land on its M4 tracks only every 2.16 um in y and on its M5
tracks every 0.432 um in x. R180 moves the pins by half a track against R0,
so the script searches each row apart and takes the nearest legal place. The
row pitch of 97.2 um (stop and channel) is a whole number of both grids, so
one search serves a whole row.

======= ========= ========= ======
Stop    x (um)    y (um)    Orient
======= ========= ========= ======
u_stop0 9.072     66.960    R0
u_stop1 106.272   66.960    R0
u_stop2 203.472   66.960    R0
u_stop3 300.672   66.960    R0
u_stop4 300.888   7.560     R180
u_stop5 203.688   7.560     R180
u_stop6 106.488   7.560     R180
u_stop7 9.288     7.560     R180
======= ========= ========= ======

Stops are placed FIRM. No rows lie under a stop or in its halo.

Channels
--------

A hop between neighbours in a row is a straight M4 wire between pins at the
same height, so the 2.16 um channel only has to give the router room to reach
both pins. A U-turn carries 344 wires (258 on the request rail, 86 on the
partial-response rail) vertically past the row end. M3, M5 and M7 give 64
tracks per um, so the 9 um channel leaves them at 60%. Spine rows stop where
the stops stop, so that no cell stands in a U-turn channel. All nets driven by
a stop output are kept as plain wires (no buffer), which covers every hop and
every wire from a stop to its clamps.

Strips
------

Each strip segment spans one stop and one channel, 97.2 um. It holds the
stop's agent-port registers, its clamps and one buffer for every one of its
536 agent pins. The worst segment holds 188.0 um2, with every flop counted as
its scan twin and every port buffer as a BUFx2. At 50% this needs 3.88 um, or
15 rows (4.05 um). The south strip takes 7 more rows, because the lower row
can only sit on its tracks 2.16 um apart, and it ends at 22 rows (5.94 um).
We fill the strips to 50% rather than the planning figure of 30%, since agent
inputs reach their registers after the clock and need few hold buffers, and
the 1,072 wires that cross a segment run straight on M3, M5 and M7.

Spine
-----

The spine height is set by its pins. 159 ports leave on the west edge. On M4
and M6, each on every second track, they fit 18.2 to the um, which with one
row free at each edge needs 35 rows. The search that puts the upper row on its
tracks adds 5 rows, for 40 rows (10.8 um). The busiest cross-section lies just
west of the middle boxes. About 220 wires pass there: the 159 west-edge ports,
the 19 configuration wires common to all stops and 11 wires of each of the
four western stops. They take 56% of the 393 M4 and M6 tracks, with M2 left
for local wiring. This is an estimate until the top is routed.

The middle of the spine holds three boxes side by side, each sized for 55% of
its cells. The clock root sits at the centre of the stops.

============ ======================================== ========= ============= ===========
Box          Modules                                  Cells um2 x (um)        Width (um)
============ ======================================== ========= ============= ===========
spine_apb    u_apb_regs, u_cfg_shadow,                316.5     146.5 - 199.8 53.3
             u_pclk_reset_sync
spine_root   u_power_seq, u_clk_reset_sync,           31.9      199.8 - 205.2 5.4
             u_stop_clock_gate0 to 7
spine_status u_ring_status                            322.4     205.2 - 259.5 54.3
============ ======================================== ========= ============= ===========

Each stop's reset pipeline and status clamps go in a spine column under its
spine pins, one for stop N and stop 7-N below it together, and cut back where it would
reach into the middle boxes.

Regions
-------

Every region is a fence. Its members must stay inside, and other cells are
kept out. After placement the north strip segments are 44% full, the south
ones 30% and the three middle boxes 50% to 54%.

============== ================================ ==============================
Region         Members                          Box
============== ================================ ==============================
strip0 to 3    u_agent_portN, u_port_clampN,    north strip over stop N
               buffers of the agtN ports
strip4 to 7    the same for stops 4 to 7        south strip under stop N
spine_apb,     see Spine                        middle of the spine
spine_root,
spine_status
spine_column0  reset pipeline and status        spine under the spine pins of
to 3           clamps of stops N and 7-N        stops N and 7-N
============== ================================ ==============================

Because a fence keeps other cells out, the few cells that synthesis leaves at
the top level join the region of most of their neighbours, and each buffer
that a repair adds joins the fence that it stands in. A repeater outside every
fence stays free, so that long wires keep their buffers in place.

Pins
----

Each agent pin of stop N leaves on the north edge (stops 0 to 3) or the south
edge (stops 4 to 7) on M5, at the x of the stop's own pin of the same name.
The top's pins thus follow the stop's port order, and a strip net crosses the
strip without a jog. Under R180 the lower row's pins run east to west.

The other 159 ports (APB, clocks, resets, regulator, ``agt_ready`` and scan)
leave on the west edge, centred on the spine, in the order of the netlist's
ports from the north. They alternate between M4 and M6 on every second track.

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
M8      VDD_RING, VSS          1.6        8.0 per pair  over each stop row, 6 pairs
M8      VDD, VSS               0.96       3.0 per pair  over the strips (2 and 1
                                                        pairs) and spine (3 pairs)
M9      VDD_RING, VDD, VSS     1.6        10.0 per set  whole die
======= ====================== ========== ============= ===========================

Each M7 strap meets its own net below: VDD_RING and VSS on the stops' M6
straps, VDD and VSS on the rails of the strips and the spine, which join M7
through via stacks. M8 straps are 1 um apart where they are 1 um wide or
more, and 0.5 um apart below that. The M6 to M7 vias use a cut pitch of
0.078 um and the M8 to M9 vias 0.114 um.

Bumps
-----

The bump array has a 50 um pitch and pads of 16 um, so a pad centre must lie
8 um inside the die. That allows 8 columns and 3 rows, centred on the die:

* columns at x = 27.473 + 50 i um, i = 0 to 7
* rows at y = 10.075 + 50 j um, j = 0 to 2
* the bump in column i and row j is on net (i + j) mod 3 of VDD_RING, VDD, VSS

Each M9 set is placed so that its VDD strap lies under the centre of each bump
column, with VDD_RING 3.2 um to the west and VSS 3.2 um to the east. A pad
then covers two M9 straps of VDD_RING (x - 3.2 and x + 6.8), one of VDD (x)
and two of VSS (x + 3.2 and x - 6.8). These are the feed points for the IR
analysis, 40 points in all.

===== ======== ======== ======== =========
Row   Column   Net      x (um)   y (um)
===== ======== ======== ======== =========
0     0        VDD_RING 27.473   10.075
0     1        VDD      77.473   10.075
0     2        VSS      127.473  10.075
0     3        VDD_RING 177.473  10.075
0     4        VDD      227.473  10.075
0     5        VSS      277.473  10.075
0     6        VDD_RING 327.473  10.075
0     7        VDD      377.473  10.075
1     0        VDD      27.473   60.075
1     1        VSS      77.473   60.075
1     2        VDD_RING 127.473  60.075
1     3        VDD      177.473  60.075
1     4        VSS      227.473  60.075
1     5        VDD_RING 277.473  60.075
1     6        VDD      327.473  60.075
1     7        VSS      377.473  60.075
2     0        VSS      27.473   110.075
2     1        VDD_RING 77.473   110.075
2     2        VDD      127.473  110.075
2     3        VSS      177.473  110.075
2     4        VDD_RING 227.473  110.075
2     5        VDD      277.473  110.075
2     6        VSS      327.473  110.075
2     7        VDD_RING 377.473  110.075
===== ======== ======== ======== =========

The floorplan stage writes the feed points as a ``[power]`` table
(``power_sources.toml``) and this table (``bumps.rpt``) into its report
folder, from the straps as built (``flow/top/bumps.tcl``). The drop on this
grid has not been analysed yet.

First stop tile
---------------

The first placed tile of the stop is 110.322 x 55.08 um, 16% wider and taller
than planned. The same script then gives:

=========================== ============== ==============
Figure                      Planning       First tile
=========================== ============== ==============
die (um)                    404.9 x 120.2  465.9 x 133.9
U-turn channels (um)        9.07, 9.02     9.07, 9.02
north and south strip rows  15, 22         14, 18
spine rows                  40             40
bumps                       8 x 3          9 x 3
=========================== ============== ==============

At this outline the lower row needs no offset in x, and the south strip takes
4 rows more than the north strip to put the lower row on its tracks.
