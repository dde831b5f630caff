stop-route-10: the tile with the outcome parity rule
====================================================

The tile bench's ``outcome_parity`` run showed the stop giving its agent an
outcome whose side-band parity was wrong, which the specification
(Resolution and outcomes) rules out. The RTL was corrected (be141e5): an
outcome is shown only when the side band's parity holds. Synthesis, and with
it the whole tile, ran again.

Synthesis mapped the changed RTL with fewer SLVT cells (5.9% against 10.7%),
so placement repaired more and the final setup margin is smaller. The
outline shrank by three sites and stays inside the goal of 6,940 um2.

============================== ============== ==============
Figure                         stop-route-09  stop-route-10
============================== ============== ==============
cells after synthesis          27,225         27,131
synthesized cell area          3,685.3 um2    3,680.9 um2
die                            117.882 x      117.720 x
                               58.860 um      58.860 um
die area                       6,938.5 um2    6,929.0 um2
cells after placement          30,195         30,267
cells after routing            31,900         32,574
hold buffers                   1,484          2,206
final setup WNS, SS (flow)     +30.1 ps       +21.0 ps
final hold WNS, FF (flow)      +9.3 ps        +11.4 ps
SLVT share after routing       17.8%          16.0%
router violations              0              0
============================== ============== ==============

The worst setup paths are again the ring outputs. The flow's last report now
reads as sign-off does (correlation-01), so the +21.0 ps is expected at
sign-off within a picosecond or two.
