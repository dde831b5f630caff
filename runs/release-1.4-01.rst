release-1.4-01: release 1.4 from a clean clone, first attempt
=============================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` ran on a clean clone
of commit 58a3a00 with an empty build folder, beside the project's locked
files, from 06:12 UTC for 24.5 minutes, with CI running beside it on a
second clone. It built release 1.0's tile and top, release 1.3's tile and
release 1.4's top, and every final DEF came out as in the working tree:

============ ================================================================
Layout       Final DEF sha256
============ ================================================================
tile, 1.0    f6da008acc05c62f9b878460897f5d94da8a5ae4b53279a46a1aac6c3e052842
top, 1.0     e1d78d621cb81630bbc18bc9deeb3fde0e357e17d3bfa687cc25d633f012ad68
tile, 1.3    c0751e1f82ea886fbc1710112281e1574364c4767ebe165bc5cd7c84c254ce16
top, 1.4     d56bb4f7cc2753d1a8e0e15136b520d1de17e7891fe5e3b97b916a42505fc27e
============ ================================================================

It then built release 1.4's hand-off and stopped, with exit 2, at the
tile's verdict::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/handoff_1.3/ring_stop.lef
    SIGNOFF FAIL ring_stop_1.3 (not signed off): 29 passed; failed: rebuilt; not applicable: macros, antenna, levels, faults

Release 1.3's tile configuration, which release 1.4 keeps, compares the
committed tile views with ``build/handoff_1.3``, and ``make signoff`` built
only release 1.4's hand-off. The working tree still held release 1.3's
hand-off, which is why reload-signoff-01 passed there. Every other check of
the tile passed under the release bars. ``make signoff`` now builds release
1.3's hand-off too (commit 87617cb), and release-1.4-02 ran again from a new
clone.

CI on a clean clone of the same commit (``bash .ci/run`` with an empty HOME)
passed 15 of 15 steps in 37 minutes.
