top-route-07: the top over stop-route-11
========================================

The top built again over the tile of stop-route-11, with the global-route
repairs of 676315b. Its flow's last report, which reads as sign-off does
(correlation-01):

============================== ============== ==============
Figure                         top-route-06   top-route-07
============================== ============== ==============
final setup WNS, SS, func      +34.4 ps       +41.2 ps
final hold WNS, FF, func       +11.3 ps       +10.1 ps
final setup WNS, SS, shift     +602.4 ps      +523.9 ps
top cells after routing        28,131         27,214
top cell area                  3,134.5 um2    3,081.5 um2
inputs meeting logic           0              0
die                            496.098 x 141.750 um (unchanged)
router violations              0              0
============================== ============== ==============
