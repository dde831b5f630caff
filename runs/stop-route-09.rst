stop-route-09: the tile with outputs timed as sign-off does and 12 ps of hold margin
====================================================================================

Two runs followed the correlation work (correlation-01). stop-route-08 took
the new output timing alone: repairs after the tree no longer see the ring
outputs 30 ps worse than sign-off does. stop-route-09 also raised the hold
margin of the tree and global-route repairs from 5 to 12 ps, because hold
inside the tile had been +4.5 ps at FF (stop-signoff-04) and +4.8 ps in flat
timing, on scan inputs, and a block's hold reads 4 to 6 ps worse inside the
top than alone. The final stage of stop-route-09 was run again with the new
extraction, which changed its slack by less than 1 ps.

============================== ============== ============== ==============
Figure                         stop-route-07  stop-route-08  stop-route-09
============================== ============== ============== ==============
final setup WNS, SS (flow)     +5.0 ps        +28.3 ps       +30.1 ps
final hold WNS, FF (flow)      +4.8 ps        +5.2 ps        +9.3 ps
setup / hold at sign-off       +31.8 / +4.5   --             +30.2 / +9.4
hold buffers, tree repair      --             679            1,106
cell area (flow)               4,563.8 um2    4,598 um2      4,616 um2
utilization after routing      69.8%          70%            70%
SLVT share of cells            15.4%          18.1%          17.8%
router violations              0              0              0
============================== ============== ============== ==============

The sign-off column of stop-route-09 is stop-slack-01, a run of the slack
check alone. The worst setup paths are the ring outputs (req_out_data) at
+30.2 ps, and the worst hold ends are scan inputs at +9.4 ps. The die stays
117.882 x 58.860 um, since synthesis is unchanged.
