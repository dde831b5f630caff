drc-windows-03: twelve further draws of the top's final layout
==============================================================

drc-windows-02 judged 664 of the top's 750 windows of 10 um. Twelve further
runs of the drc check alone (``signoff run signoff/snoop_ring.toml --only drc
--seed N -j 3``, each into its own folder, four side by side) judged the same
final layout, top-route-08, rebuilt from commit f0cdb29 with an empty build
folder (final DEF checksum e1d78d62, that of top-signoff-07 and
top-release-01). The commits since release 1.0 change no input of the layout.

The seeds were chosen by the windows they add. The windows of the default
draw and of 70 seeds (1 to 61 and the odd seeds 63 to 79) were known, cut by
runs stopped before judging or read from judged runs, and each round ran the
seeds that added the most windows not yet judged. The folders of drc-windows-02 had not
been kept, so its twenty draws were cut again in the same way: a draw's
windows depend only on its seed and the layout (seed 55's cut held exactly
the windows that its judged run held), and the count below gives each of
them the same new windows as drc-windows-02 did.

``flow/drc_windows.py --windows 750 --jobs 10 NAME=FOLDER ... --save
runs/drc-windows-top.json`` counted the windows and saved those of each run,
so the count can be read again without the folders.

========================== ======= ========= =================================
Run                        New     In all    Markers judged (stock rules, not
                                             judged)
========================== ======= ========= =================================
drc-windows-02, 20 draws   664     664       0
seed 37                    10      674       0 (241,504 in 18 stock rules)
seed 53                    9       683       0 (241,736)
seed 52                    7       690       0 (246,844)
seed 48                    6       696       0 (245,994)
seed 44                    6       702       0 (240,821)
seed 55                    5       707       0 (238,273)
seed 17                    4       711       0 (243,086)
seed 41                    3       714       0 (235,859)
seed 59                    5       719       0 (232,840)
seed 56                    4       723       0 (238,460)
seed 71                    4       727       0 (244,942)
seed 75                    3       730       0 (244,590)
========================== ======= ========= =================================

730 of the top's 750 windows (97.3%) have been judged on the final layout,
in its default draw and 31 further seeds, and no run found a marker in a rule
that stock blocks keep, so no fix in the flow was needed. Each run took 68 to
79 minutes at three cores beside three others. The 71 draws whose windows
are known cover 746 windows; 4 windows were in none of them, and the best
seeds left add three windows (seed 77), two (38, 42, 49, 57) or one each. The 20 windows never judged are
open.
