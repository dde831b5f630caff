stop-route-07: the tile with its edge straps moved
==================================================

The tile was rebuilt from the power grid (commit f18600a) with the edge
strap chosen by the core width. At 115.7 um both edge straps are of
VDD_RING, 0.3 um inside the west and the east edge, and the last VSS strap
stays 1.0 um from the east edge. Placement and everything after it were run
again, since make restarts from the grid.

========================== ============== ==============
Figure                     stop-route-06  stop-route-07
========================== ============== ==============
last VDD_RING M5 strap     113.13 um      116.38 um
from the die's west edge
placement, worst setup     --             +29.6 ps
final setup WNS, func SS   +0.4 ps        +5.0 ps
final hold WNS, func FF    +4.7 ps        +4.8 ps
cells, RVT / LVT / SLVT    --             63.2 / 21.4 / 15.4%
router violations          0              0
========================== ============== ==============

The run took 4 minutes from the grid to the three timing views. Its drop and
timing were judged in stop-signoff-04.
