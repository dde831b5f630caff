stop-route-11: the tile with every input buffered
=================================================

The tile of stop-route-10, built again from global routing with the input
buffer step of b7e2be1 (stop-signoff-05). One input, ``agt_lresp_handle[4]``,
got a buffer. The step runs before the final legalization and routing of the
stage, so the buffer is placed and routed like any other cell.

============================== ============== ==============
Figure                         stop-route-10  stop-route-11
============================== ============== ==============
final setup WNS, SS (flow)     +21.0 ps       +20.7 ps
final hold WNS, FF (flow)      +11.4 ps       +11.4 ps
inputs meeting logic           1              0
die                            117.720 x 58.860 um (unchanged)
router violations              0              0
============================== ============== ==============
