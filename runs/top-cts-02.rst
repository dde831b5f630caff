top-cts-02: repairs under the sign-off modes
============================================

The first complete clock tree stage repaired setup and hold under the flow's
own mode, in which ``scan_en`` is left free and the chains are timed at the
functional period. Setup repair spent itself on paths from ``scan_en`` that
sign-off never times at 1 ns (func holds it at 0, shift runs at 10 ns), and
ended 59 ps short on the stops' scan enable pins, the stop's own insertion
delay having moved their required time 185 ps earlier. Hold repair then found
every agent input short by up to 44 ps at FF, and its 3,988 buffers were
taken back because they touched setup paths that were already failing.

Repairs behind the tree now run under the sign-off modes: setup and hold in
func, then hold again in shift. The agent inputs really do need the hold
padding, since their budget counts from the mean register arrival with no
delay, so the buffer allowance of hold repair is raised to 60% and the kit's
hold buffers HB1 to HB4, which the flow bars as weak cells elsewhere, are let
in for hold repair alone. That halved the hold cells.

===================================== ============ ============ ============
Figure after the tree                 flow mode    func, BUF    func, HB
===================================== ============ ============ ============
WNS at SS (ps)                        -30.1        18.2         5.2
TNS at SS (ps)                        -171.8       0.0          0.0
hold at FF (ps)                       7.1          5.9          5.7
hold cells added                      taken back   8,177        3,836
===================================== ============ ============ ============

The first column was reported in the flow's mode, the others in func.
