release-1.3-01: release 1.3 from a clean clone, under the release bars
======================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` ran on a clean clone
of commit 6faa441 with an empty build folder, from 01:26 to about 02:11 UTC
(45 minutes), beside the project's locked files, so the lock check ran in
both sign-off runs and passed. The run built release 1.0's tile and top,
laid out release 1.3's tile and top from the patched copy, built release
1.3's hand-off, and ran the tile's sign-off, the own checks on release 1.3
and the top's sign-off. It ended with exit 0.

============ ================================================================
Layout       Final DEF sha256
============ ================================================================
tile, 1.0    f6da008acc05c62f9b878460897f5d94da8a5ae4b53279a46a1aac6c3e052842
top, 1.0     e1d78d621cb81630bbc18bc9deeb3fde0e357e17d3bfa687cc25d633f012ad68
tile, 1.3    c0751e1f82ea886fbc1710112281e1574364c4767ebe165bc5cd7c84c254ce16
top, 1.3     abbb5fb3ca56a071a364c4877f76c47452fe0e1fcea05a2518a4dbb3c6b3eac9
============ ================================================================

Every final DEF and top netlist came out as in the working tree, and the new
tile's abstract equalled release 1.0's byte for byte. The hand-off's text
views equalled the committed ones. Its GDS and SPEF files differ from the
working tree's only in the date that the tools write into them. The two
release runs (``runs/release-ring_stop_1.3.txt`` and
``runs/release-snoop_ring_1.3.txt``)::

    PASS  lock         2 of 2 items passed, 4 s
    PASS  frozen       4 of 4 items passed, 98 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ring_stop_1.3: 30 passed; not applicable: macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 64 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snoop_ring_1.3: 32 passed; not applicable: antenna, faults

Both levels are signed off under the release bars. The record checks found
every figure within tolerance of ``runs/signoff.csv``: 10.00 mW and +19.8 /
+10.7 ps for the tile, 88.4 mW and +59.4 / +10.9 ps for the top. Under the
release bars only the design's own bench counts for mutants: the tile's draw
then caught 90% of all and 75% of control mutants, and the top's 90% and
90%, against bars of 85% and 70%.

The own checks passed on release 1.3 (clamps, the four-state supply cycle
and its watch of 3,138 always-on cells, reset, scan through all 34 chains,
the targets, and flat timing at +34.3 ps of setup at SS and +10.7 ps of hold
at FF), and each refused its bad case. The hand-off manifest of this run,
whose commit column reads 6faa441 with no ``-dirty``, is the one committed
in ``views/release-1.3``.
