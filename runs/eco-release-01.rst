eco-release-01: release 1.1 from a clean clone, under the release bars
======================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` ran on a clean clone
of commit 2464007 with an empty build folder, from 18:47 to 20:42 UTC
(115 minutes), and ended with exit 0. It rebuilt both layouts of release 1.0,
the ECO of release 1.1 and the hand-off of both releases, ran the whole
sign-off of the tile, of release 1.0's top and of release 1.1's top, and the
own checks on both releases' final netlists.

The final DEFs came out bit for bit as before:

============ ================================================================
Layout       Final DEF sha256
============ ================================================================
tile         f6da008acc05c62f9b878460897f5d94da8a5ae4b53279a46a1aac6c3e052842
top, 1.0     e1d78d621cb81630bbc18bc9deeb3fde0e357e17d3bfa687cc25d633f012ad68
top, 1.1     3fc7abc89cdbef6cb58d3c218479ff0c24397d915046543eb149fbd927e5d4a9
============ ================================================================

The three release runs (``runs/release-snoop_ring_eco.txt`` for release
1.1's top)::

    SIGNOFF PASS ring_stop: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS snoop_ring: 30 passed; not applicable: lock, frozen, antenna, faults
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS snoop_ring_eco: 31 passed; not applicable: lock, antenna, faults

The lock check had nothing to compare in the clone, which sits outside the
project's folder; it passed in the working tree in eco-signoff-04 and
stop-signoff-08, with ``rtl/`` equal to the locked RTL. Every figure equals
eco-signoff-04's, and the record check found all 18 within tolerance.

The own checks passed on both releases: clamps, the four-state supply cycle
and reset runs, scan shift through all 34 chains, the targets, and flat
timing (+29.9 ps of setup at SS in release 1.0 and +29.5 ps in release 1.1,
+10.1 ps of hold at FF in both). Each refused its bad case, and so did the
ECO's two own checks. The hand-off of release 1.1 gave text views equal to
the committed ones, and its manifest, whose commit column reads 2464007 with
no ``-dirty``, is the one committed in ``views/release-1.1``.
