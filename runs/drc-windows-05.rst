drc-windows-05: every window of release 1.2's tile
==================================================

Release 1.2's tile is release 1.0's RTL laid out again for power in release
1.0's outline (power-route-02, final DEF sha256
50512a9a618127e6f40079909c9cd1614c7c64ef796f9a7770dd9ee026bd55df, GDS
52f423e6...). The sign-off drc check cuts its die of 117.72 x 58.86 um into
12 x 6 windows of 9.81 um and judges a draw of 36 of them in each run.
power-signoff-02 judged the default draw. Runs of the drc check alone with
further seeds (``signoff run signoff/ring_stop_1.2.toml --only drc --seed N
-j 3 --out build/drc_stop12_sN``) judged the rest, from the checkout of
commit d973a67 and on the layout as built, with nothing rebuilt. The final
DEF had the same checksum before the first run and after the last, and the
report of every run names the same DEF and GDS.

Draws
-----

Seeds 1, 2, 3, 4, 7, 8 and 10 covered all 72 windows of release 1.0's tile
(drc-windows-01). On release 1.2's tile they cover 71. A draw is not carried
over exactly from release 1.0's layout to this one. The two default draws
share 34 windows, and release 1.2's holds windows 1,3 and 2,3 where release
1.0's held 4,0 and 6,0. Windows are named by column and row from the die's
lower left corner, counting from 0, by the grid rule of drc-windows-04.

Seeds 1 and 2 ran in full first. Beside seed 3, the runs of seeds 4, 7, 8
and 10 were stopped once their 36 windows had been cut, which takes 66 to
86 s, and window 4,0 was in none of them. The cut of seed 5 held it, so seed
5 ran in full after seeds 4, 7, 8 and 10. The stop of seed 4's cut came
late, and six of its windows had started judging when it was stopped.
Nothing from the cuts is counted. Each full run cut exactly the windows of
its cut.

Two runs went side by side at three cores each, beside another sign-off on
the machine, and a run took 15 to 19 minutes. The default draw's time is
that of the drc check in the whole sign-off at ten cores.

Results
-------

========================== ======= === ====== ======================================= =====
Run                        Windows New In all Markers judged (stock rules not judged) Time
========================== ======= === ====== ======================================= =====
power-signoff-02 (default) 36      36  36     0 (21,579 in 11 stock rules)            1000 s
seed 1                     36      15  51     0 (22,280 in 12)                        1124 s
seed 2                     36      9   60     0 (21,495 in 11)                        1115 s
seed 3                     36      5   65     0 (23,124 in 12)                        1051 s
seed 4                     36      2   67     0 (22,334 in 11)                        942 s
seed 7                     36      1   68     0 (21,031 in 11)                        919 s
seed 8                     36      1   69     0 (20,955 in 12)                        989 s
seed 10                    36      2   71     0 (22,164 in 12)                        1024 s
seed 5                     36      1   72     0 (21,786 in 11)                        991 s
========================== ======= === ====== ======================================= =====

The last run, as sign-off reported it::

    PASS  drc          3 of 3 items passed, 991 s
            note: the deck ran on 36 of the die's 72 windows; --seed draws others
            note: 21786 markers lie in 11 rules that stock blocks break too, and are not judged

Each run also passed both items that hold the GDS to the database, with no
wire, via, pin or cell missing or different. ``flow/drc_windows.py
--windows 72`` over the nine drc folders counted 72 of 72 windows judged and
saved every run's windows to ``runs/drc-windows-stop-1.2.json``.

The stock rules of these runs are the ten of release 1.0's default draw and
two more. LIG.LISD.S.7 has 4 to 56 markers a run. GATE.ACTIVE.S.4 has one
marker, at (98.749, 37.152) um in window 10,3, which the runs of seeds 1, 3,
8 and 10 hold. Release 1.0's default draw has neither. Sign-off counts both
among the rules that stock blocks break too, and they were not judged.

What remains
------------

Every window of release 1.2's tile has been judged at least once, with no
marker outside the stock rules. No fix in the flow was needed. The markers
of the stock rules were not judged, and release 1.2's top is not part of
this run.
