stop-route-06: the tile after the protocol changes
==================================================

The tile was built again from synthesis on the RTL of commit dccae4f, which
closes a request's claim interval at the outcome's return and drops the owner
and shared bits of an answer with a win claim. The records gained their
granted, back and closed flags and two age counters on each rail, and the
new ``ocm_back`` outputs add two pins.

========================== ============== ==============
Figure                     stop-route-05  stop-route-06
========================== ============== ==============
cells after synthesis      26,388         27,225
flops                      --             5,233
die                        116.316 x      117.882 x
                           57.780 um      58.860 um
utilization at sizing      62.0%          62.0%
final setup WNS, func SS   0.2 ps         0.4 ps
final hold WNS, func FF    4.8 ps         4.7 ps
router violations          0              0
========================== ============== ==============

The core is sized from the scan netlist at a utilization of 62%, so the 3%
more cells widened the tile by 1.6 um and raised it by 1.1 um. The flow's
final slack reads about 25 ps below sign-off's on the ring outputs, as in
stop-route-05, and sign-off measured +28.8 ps (stop-signoff-03). That run
failed on the static drop at the east edge, and stop-route-07 rebuilt the
tile from the grid with the edge strap moved to VDD_RING.

Global routing ended without overflow, and the router left no violation.
The whole run, synthesis to the three timing views, took 5 minutes 23 s.
