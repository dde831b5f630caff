top12-signoff-01: release 1.2's top, whole sign-off with ``--record``
=====================================================================

``make signoff-top-1.2 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on release
1.1's routed top with release 1.2's tile (power-route-02), in 38 minutes, at
commit 806a12b. A first start stopped at once, since the configuration's
final DEF was release 1.1's own file, and the frozen check stopped as
before on the copy in ``build/flow_top_1.2``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  frozen       0 of 1 items passed, 6 s
    PASS  slack        42 of 42 items passed, 111 s
    PASS  macros       7 of 7 items passed, 130 s
    PASS  power        4 of 4 items passed, 451 s
    PASS  ir           3 of 3 items passed, 610 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  mutants      2 of 2 items passed, 2288 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        4 of 9 items passed, 0 s
    SIGNOFF FAIL snoop_ring_1.2 (not signed off): 29 passed; failed: goals; open: frozen; not applicable: antenna, faults, record

The frozen check refuses a start equal to the final layout ("frozen.start
is the final layout itself"). Release 1.2 leaves the top untouched, so its
final DEF is release 1.1's byte for byte, and the check stands in
``signoff/pending`` as a tool row, with ``make release-checksums`` in its
place. The goals on cells and nets changed read the frozen check's figures,
which it did not measure, and were dropped from the configuration after
this run (f32e277). Every other check passed, and the figures were
recorded.

============================== ============== ================
Figure                         eco-signoff-04 top12-signoff-01
============================== ============== ================
power of the top, workload     105.2 mW       89.2 mW
of it, the eight tiles         97.6 mW        81.6 mW
setup at SS, ``func``          +52.8 ps       +33.8 ps
setup at SS, ``shift``         +524.1 ps      +524.1 ps
hold at FF, both modes         +10.1 ps       +1.4 ps
drop on VDD / VDD_RING / VSS   0.77 / 1.72 /  0.77 / 1.43 /
                               1.44%          1.22%
mutants caught, all / control  86.7% / 90%    86.7% / 90%
DRC windows judged, markers    150, 0         150, 0
============================== ============== ================

The top is timed with the tile's Liberty views. Setup falls to +33.8 ps and
hold at FF to +1.4 ps, both on the stops' ports: the tile's registers sit
6.9 ps later behind its clock pin at FF and 16.5 ps later at SS, since most
of them now hang behind a clock gate, and the top's tree is balanced to
release 1.0's tile. The worst hold path runs from ``scan_in[28]`` through
one buffer into ``scan_in[0]`` of stop 7, against a hold time of 65 ps in
the tile's view. Flat timing of both levels reads the same kind of path at
+7.9 ps (checks-1.2), since the view's arcs are pessimistic by a few ps. The
top was left untouched, because both pass, and the small hold margin on the
scan inputs is listed under Open.
