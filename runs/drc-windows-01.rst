drc-windows-01: every window of the tile, and further draws of the top
======================================================================

The sign-off deck judges 36 of the tile's 72 windows of 10 um in each run,
and 150 of the top's 750. Runs of the drc check alone with further seeds
(``signoff run signoff/NAME.toml --only drc --seed N``, each into its own
folder) judged the rest of the tile and four more draws of the top, on the
layouts of stop-signoff-06 and top-signoff-06 (stop-route-11, top-route-07,
which the clean checkout rebuilt bit for bit). ``flow/drc_windows.py`` finds
the windows that each run cut from the die.

Tile
----

Seeds 1 to 4 ran in turn. For the five windows still open after them, the
windows of seeds 6 to 11 were cut and the runs stopped before judging, and
seeds 7, 8 and 10, which cover those five, ran in full.

========================== ======= ========= ========================================
Run                        Windows In all     Markers judged (stock rules not judged)
========================== ======= ========= ========================================
stop-signoff-06 (default)  36      36        0 (21,028 in 10 stock rules)
seed 1                     36      52        0 (21,381)
seed 2                     36      60        0 (21,867)
seed 3                     36      65        0 (21,267)
seed 4                     36      67        0 (21,900)
seed 7                     36      68        0 (20,871)
seed 8                     36      70        0 (20,495)
seed 10                    36      72        0 (21,296)
========================== ======= ========= ========================================

Every window of the tile has been judged at least once, and no run found a
marker in a rule that stock blocks keep. No fix in the flow was needed.

Top
---

========================== ======= ========= ========================================
Run                        Windows In all     Markers judged (stock rules not judged)
========================== ======= ========= ========================================
top-signoff-06 (default)   150     150       0 (245,842 in 18 stock rules)
seed 1, top-route-07       150     229       0 (238,982)
top-signoff-07 (default)   150     150       0 (245,842), on top-route-08
seed 1, top-route-08       150     about 230 0 (238,982), on top-route-08
========================== ======= ========= ========================================

Seeds 2 to 4 first ran side by side on top-route-07 and were stopped after
about 70 of their 150 windows, once the ECO of top-route-08 had changed the
threshold flavour of 1,164 hold cells. Seed 1 then ran again on top-route-08,
so the final layout has its default draw and seed 1 judged: about 230 of its
750 windows. The helper places a window by the shapes it holds, and two
windows of seed 1 fell into a grid cell that another window already held, so
the count may be short by two. The four further draws that were planned
were not finished.
