drc-windows-04: the ECO's windows of release 1.1's top
======================================================

Release 1.1's top is release 1.0's routed top after the functional ECO of
eco-route-03 (final DEF checksum 3fc7abc8). The sign-off drc check cuts the
die of 496.098 x 141.750 um into 50 x 15 windows of 9.922 x 9.450 um and
judges a draw of 150 of them. eco-signoff-04 judged the default draw only.
This run found the windows that hold the ECO's new gates or wires of its
rerouted nets, and judged every one of them with one further draw of the drc
check alone (``signoff run signoff/snoop_ring_eco.toml --only drc --seed 12
-j 3 --out build/drc_eco_s12``), from the checkout of commit 34e7994 and on
the layout as built, with nothing rebuilt.

The ECO's windows
-----------------

``flow/eco_windows.py`` compares the final DEFs of the two releases, with
the cell sizes of the kit's LEF and the tile's abstract. It finds 10 gates
added, 13 removed and no released cell moved or resized. 33 nets have wires
in release 1.1 that release 1.0 did not have: the 10 new nets, 22 nets whose
pins changed and ``net29115``, which kept its pins and whose M3 jog to one
pin moved 0.36 um beside the new gates. With the 13 removed nets, which have no wires
left, these are the 46 nets that the frozen check counts. Given two equal
DEFs, the script stops with ``hold the same cells and wires``.

The new gates' boxes and every wire of the 33 nets touch 8 windows. Windows
are named by column and row from the die's lower left corner, counting
from 0.

======= ================= =============== ========= ======================
Window  x (um)            y (um)          New gates Nets with wires in it
======= ================= =============== ========= ======================
18,7    178.595 - 188.517 66.150 - 75.600 0         1
19,7    188.517 - 198.439 66.150 - 75.600 0         1
20,7    198.439 - 208.361 66.150 - 75.600 2         13
20,8    198.439 - 208.361 75.600 - 85.050 0         2
21,7    208.361 - 218.283 66.150 - 75.600 8         30
21,8    208.361 - 218.283 75.600 - 85.050 0         5
22,7    218.283 - 228.205 66.150 - 75.600 1         8
23,7    228.205 - 238.127 66.150 - 75.600 0         3
======= ================= =============== ========= ======================

One gate (``u_apb_regs/eco__2035_``) touches both 20,7 and 21,7. Every shape
that differs between the two layouts lies in six of these windows (20,7,
20,8, 21,7, 21,8, 22,7 and 23,7): the new and removed gates, the fill taken
out and placed around them, and the wire and via pieces that only one layout
has. Windows 18,7 and 19,7 hold only the released far end of ``net29115``.

Draws
-----

The script also names the grid window of each window GDS in a drc folder.
That is the window whose box, grown by 1.5 um, holds at least 99% of the
GDS's shapes under 1 um and holds more of them than any other window. The
script refuses a GDS that no window fits. On the 32 draws of release 1.0
kept in the build folder (the default draw and 31 seeds, from drc-windows-02
and drc-windows-03), the 4,800 windows map to 730 grid windows, the number
that ``flow/drc_windows.py`` counts for them. Three runs on release 1.1
(seeds 1, 21 and 36) were stopped once their 150 windows were cut, after 255
to 276 s each. These cuts, the default draw and seed 12's run hold exactly
the grid windows of the same seeds on release 1.0. A draw follows the seed
and the die, and the ECO did not change it.

Draws crowd around the ECO. Of release 1.0's 32 draws, windows 21,7, 22,7
and 23,7 are in all, 20,7 in 31, 19,7 in 27, 21,8 in 19, and 18,7 and 20,8
in 8 each. The default draw holds 6 of the 8 windows and misses 18,7 and
21,8. Seeds 12, 14, 18, 21 and 36 hold both. Seed 12 was run in full, and its
run held the seven ECO windows that its cut on release 1.0 had shown.

======================== ======= ======= ============= =================================
Run                      New ECO ECO     Windows of    Markers judged (stock rules, not
                         windows windows the die, in   judged)
                                 in all  all
======================== ======= ======= ============= =================================
default (eco-signoff-04) 6       6       150           0 (245,845 in 18 stock rules)
seed 12                  2       8       235           0 (241,200)
======================== ======= ======= ============= =================================

Seed 12 took 2,792 s (47 minutes) at three cores. Both items that hold the
GDS to the database passed, as in the default draw::

    PASS  drc          3 of 3 items passed, 2792 s
            note: the deck ran on 150 of the die's 750 windows; --seed draws others
            note: 241200 markers lie in 18 rules that stock blocks break too, and are not judged

The markers of the stock rules that lie wholly inside the 8 windows were
counted in both releases, from release 1.0's judged draws of seeds 52 and 55
and release 1.1's two runs. They come to 17,138 in release 1.0 and 17,141 in
release 1.1. Five windows have the same count in every rule. The others
differ in two stock rules only: M4.S.5 (+2 in 20,7, -4 in 21,7) and
V5.M6.AUX.2 (+2 in 20,7, +1 in 21,7, +2 in 22,7).

``flow/drc_windows.py --windows 750 default=build/signoff_eco/drc
seed12=build/drc_eco_s12/drc --save runs/drc-windows-eco.json`` counted 235
windows judged on release 1.1's layout, the same number as the grid count,
and saved both runs' windows. ``flow/eco_windows.py`` wrote the ECO's
windows and each run's grid windows to ``build/eco_windows/eco-windows.json``.

What stays unjudged
-------------------

All 8 windows of the ECO have been judged on release 1.1's layout, with no
marker outside the stock rules. On that layout, 235 of the 750 windows have
been judged. The other 515 hold no shape that differs from release 1.0, whose
final layout was judged on 730 windows (drc-windows-03). The 20 windows that
no draw of release 1.0 judged are still open for both releases.
