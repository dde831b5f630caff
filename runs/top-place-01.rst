top-place-01: first placement of the top
========================================

The first placement of the top, on the stop's planning outline
(95.04 x 47.52 um placeholder views), stopped in legalization. The legalizer
found the spine rows off the core's site grid, and then 2,465 sites too few
for the fenced cells.

There were two causes. The spine rows, which the floorplan cuts back to the
ends of the stop rows, started at the first stop's x, and that x was not on
the core's site grid. The spine fences of stop N and stop 7-N, each drawn
under its own stop's spine pins, overlapped, and the legalizer gave the common
area to one of them only.

The first stop's x is now rounded to the site grid before the track search, so
every stop and every spine row lies on the placement grid, and one spine
column serves each pair of stops N and 7-N, cut back where it would reach into
the middle boxes. Placement then completed (top-place-02).

========================= ================ ============
Figure                    Before           After
========================= ================ ============
rows off the site grid    40               0
spine fences              8, overlapping   4 columns
placement                 failed           legal
========================= ================ ============
