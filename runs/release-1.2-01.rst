release-1.2-01: release 1.2 from a clean clone, under the release bars
=====================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` ran on a clean clone
of commit f32e277 with an empty build folder, from 00:23 to 01:41 UTC (78
minutes). The clone sat beside the project's locked files, so the lock check
ran in both sign-off runs and passed. The run rebuilt the layouts of
releases 1.0 and 1.1 and release 1.2's tile, checked the released checksums,
built the hand-off of all three releases, and ran the new tile's sign-off,
the own checks on release 1.2 and the top's sign-off. It ended with exit 2
on the top's verdict, as expected.

============ ================================================================
Layout       Final DEF sha256
============ ================================================================
tile, 1.0    f6da008acc05c62f9b878460897f5d94da8a5ae4b53279a46a1aac6c3e052842
top, 1.0     e1d78d621cb81630bbc18bc9deeb3fde0e357e17d3bfa687cc25d633f012ad68
top, 1.1     3fc7abc89cdbef6cb58d3c218479ff0c24397d915046543eb149fbd927e5d4a9
tile, 1.2    50512a9a618127e6f40079909c9cd1614c7c64ef796f9a7770dd9ee026bd55df
top, 1.2     3fc7abc89cdbef6cb58d3c218479ff0c24397d915046543eb149fbd927e5d4a9
============ ================================================================

Every final DEF came out as released or as in the working tree, and the new
tile's abstract equalled release 1.0's byte for byte. The two release runs
(``runs/release-ring_stop_1.2.txt`` and
``runs/release-snoop_ring_1.2.txt``)::

    PASS  lock         2 of 2 items passed, 3 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ring_stop_1.2: 30 passed; not applicable: macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    ERROR frozen       0 of 1 items passed, 11 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL snoop_ring_1.2 (not signed off): 31 passed; failed: frozen; not applicable: antenna, faults

The tile is signed off under the release bars. The top passed every check
but the frozen one, whose tool row in ``signoff/pending`` the release bars do
not admit, so release 1.2's top is not signed off. Both record checks found
every figure within tolerance of ``runs/signoff.csv``, and every figure of
the README repeated: 10.15 mW and +22.0 / +10.6 ps for the tile, 89.2 mW and
+33.8 / +1.4 ps for the top.

The own checks passed on release 1.2 (clamps, the four-state supply cycle,
reset, scan through all 34 chains, the targets, and flat timing at +33.4 ps
of setup at SS and +7.9 ps of hold at FF), and each refused its bad case, the
wrong release checksum included. The hand-off manifest of release 1.2, whose
commit column reads f32e277 with no ``-dirty``, is the one committed in
``views/release-1.2``.
