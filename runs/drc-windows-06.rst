drc-windows-06: every window of release 1.3's tile
==================================================

Release 1.3's tile (repair-route-01, final DEF sha256
c0751e1f82ea886fbc1710112281e1574364c4767ebe165bc5cd7c84c254ce16) has release
1.0's die of 117.72 x 58.86 um, which the drc check cuts into 72 windows and
judges 36 of them a run. repair-signoff-03 judged the default draw. Runs of
the drc check alone with the seeds that covered release 1.2's tile
(``signoff run signoff/ring_stop_1.3.toml --only drc --seed N -j 2 --out
build/drc_stop13_sN``) judged the rest, two side by side, on the layout as
built with nothing rebuilt. The release run rebuilt the same final DEF.

================================ ======= === ====== =========================
Run                              Windows New In all Markers judged (stock
                                                    rules not judged)
================================ ======= === ====== =========================
repair-signoff-03 (default)      36      36  36     0 (22,623 in 11)
seed 1                           36      15  51     0 (22,972 in 11)
seed 2                           36      8   59     0 (22,625 in 11)
seed 3                           36      5   64     0 (23,700 in 11)
seed 4                           36      3   67     0 (22,736 in 11)
seed 5                           36      2   69     0 (22,751 in 11)
seed 7                           36      1   70     0 (21,637 in 11)
seed 8                           36      0   70     0 (22,348 in 11)
seed 10                          36      2   72     0 (22,747 in 11)
================================ ======= === ====== =========================

``flow/drc_windows.py --windows 72`` over the nine drc folders counted 72 of
72 windows judged and saved every run's windows to
``runs/drc-windows-stop-1.3.json``. Each run also passed both items that hold
the GDS to the database. Every window of release 1.3's tile has been judged
at least once with no marker outside the rules that stock blocks break; the
markers of those rules were not judged. Release 1.3's top was judged only
on its default draw of 150 of 750 windows (repair-signoff-04).
