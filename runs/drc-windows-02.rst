drc-windows-02: nineteen further draws of the top's final layout
================================================================

The sign-off deck judges 150 of the top's 750 windows of 10 um in each run.
Runs of the drc check alone with further seeds (``signoff run
signoff/snoop_ring.toml --only drc --seed N -j 3``, each into its own folder,
four or three side by side) judged the final layout, top-route-08 (final DEF
checksum e1d78d62, that of top-signoff-07 and top-release-01), at commits
1a2310c to b67cb6d, which change no input of the layout. ``flow/drc_windows.py``
tells windows apart by the bounding box of the small shapes that each one
holds, which names a window exactly (the tile's runs of drc-windows-01 still
come to 72 of 72 when counted so).

Draws are not spread evenly over the die, so new windows grew slowly. After
seeds 2 to 5, the windows of seeds 6 to 36 were cut and the runs stopped
before judging, and each later round ran the seeds that added the most
windows not yet judged.

========================== ======= ========= =================================
Run                        New     In all    Markers judged (stock rules, not
                                             judged)
========================== ======= ========= =================================
top-release-01 (default)   150     150       0 (245,842 in 18 stock rules)
seed 1                     82      232       0 (238,982)
seed 2                     50      282       0 (244,575)
seed 3                     34      316       0 (242,008)
seed 4                     39      355       0 (237,479)
seed 5                     31      386       0 (240,284)
seed 11                    39      425       0 (241,481)
seed 12                    32      457       0 (241,197)
seed 10                    29      486       0 (238,907)
seed 7                     23      509       0 (242,168)
seed 26                    28      537       0 (243,871)
seed 31                    25      562       0 (237,446)
seed 30                    20      582       0 (243,030)
seed 36                    16      598       0 (246,496)
seed 25                    14      612       0 (239,339)
seed 32                    13      625       0 (245,522)
seed 21                    12      637       0 (248,718)
seed 14                    10      647       0 (239,646)
seed 13                    9       656       0 (239,449)
seed 18                    8       664       0 (239,179)
========================== ======= ========= =================================

664 of the top's 750 windows (89%) have been judged on the final layout, and
no run found a marker in a rule that stock blocks keep, so no fix in the flow
was needed. Each run took 46 to 67 minutes at three cores. With the windows
of the 31 seeds that were only cut, the 37 draws cover 711 windows, and the
other 39 were in none of them, so the last sixth of the die would take many
more draws. The 86 windows never judged are open.
