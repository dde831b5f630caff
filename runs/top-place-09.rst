top-place-09: the routed tile's outline, with scan
===================================================

The top now reads the routed tile's views (116.316 x 57.78 um, IFT_DEPTH 48)
and the RTL that gives each stop its own clamp enable register
(``u_iso_controlN``). The first floorplan on this outline put every stop after the first in a row
off its M5 tracks (the top's agent pins of stop 1 had to move 10 to 15 nm to
find a track), and the power grid stage stopped, finding no room for the M8
pair of the north strip.

The stop plus a 2.16 um channel is 118.476 um, no whole number of the
0.432 um track period, and the strip sized for 50% had shrunk to 12 rows, too
few for the M8 pair of VDD and VSS. The floorplan now rounds the row pitch up
to 118.8 um (a 2.484 um channel) and gives each strip at least 3.4 um. The
clamp enable registers join the fence of their stop's strip.

The scan stage is new. It swaps the top's 3,108 flops for scan flops in their
own fences, places once and stitches chain 32 (2,655 clk flops, 6.7 mm of
wire between them) and chain 33 (453 pclk flops, 1.1 mm). The swap first left
the new flops outside their fences, and the rule that gives a free cell the
fence of most of its neighbours then put 1,150 um2 of them into the clock
root's box through the clock net. The swap now keeps the fence of the flop
that it replaces.

With ideal clocks the one endpoint that misses is the clamp enable of stop 7,
reached from the sequencer's drain counter through ``isolate_next``. The scan
flops' clock-to-output on a fanout of 10 costs about 40 ps over the plain
flops. The clock tree closes it (top-cts-02).

========================= ============== ==============
Figure (func, SS)         top-place-08   top-place-09
========================= ============== ==============
die (um)                  465.9 x 133.9  490.9 x 138.5
WNS (ps)                  -82.6          -93.2
TNS (ps)                  -43450.5       -93.2
hold (ps)                 27.2           42.1
agent outputs (ps)        -82.6          149.5
agent outputs, stop data  130.6          264.9
U-turn hop (ps)           125.1          174.5
hop in a row (ps)         189.6          236.3
top cell area (um2)       2297.8         2436.4
========================= ============== ==============
