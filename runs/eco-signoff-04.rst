eco-signoff-04: the ECO'd top passes its whole sign-off
=======================================================

With the tile's report in place (stop-signoff-08), the whole sign-off of the
ECO'd top ran with ``--record`` (``make signoff-eco SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``, commit 5b4797a, 31 minutes; excerpt in
``runs/signoff-snoop_ring_eco.txt``)::

    PASS  frozen       7 of 7 items passed, 194 s
    PASS  gatesim      22 of 22 items passed, 508 s
    PASS  power        4 of 4 items passed, 542 s
    PASS  ir           3 of 3 items passed, 680 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  mutants      2 of 2 items passed, 1871 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS snoop_ring_eco: 31 passed; not applicable: antenna, faults, record

The frozen check found no change to ports, pin shapes, pin order, outline,
clock tree or the place of any released cell, and the ECO's goals, bounded
from the patch before the first run, hold with room: 10 cells added (at most
12), 13 removed (24), none moved or resized, 46 nets routed again (60).
``equiv`` proves the ECO'd netlist equal to the patched synthesis, and
``rtl`` proves it equal to the patched RTL, in full, with the stops compared
at their pins.

================================= ==================== ====================
Figure                            release 1.0          release 1.1
                                  (top-signoff-07)     (eco-signoff-04)
================================= ==================== ====================
cells added / removed             --                   10 / 13
nets routed again                 --                   46
setup at SS, ``func`` / ``shift`` +52.8 / +523.9 ps    +52.8 / +524.1 ps
hold at FF, both modes            +10.1 ps             +10.1 ps
static drop VDD / VDD_RING / VSS  0.77 / 1.72 / 1.44%  0.77 / 1.72 / 1.44%
power at the workload             105.3 mW             105.2 mW
coverage, lines / branches        99.7 / 98.3%         99.7 / 98.3%
mutants caught                    26 of 30, 19 of 20   26 of 30, 18 of 20
die                               70,321.9 um2         70,321.9 um2
================================= ==================== ====================

The drops are at 1.0 times the workload; at 1.25 times, with the tile's own
share, they come to 0.96% on VDD, 2.48% on VDD_RING and 2.22% on VSS, as in
release 1.0. Survivor 109 is the difference in the mutant count
(eco-signoff-01).

DRC ran on the default draw of 150 of the 750 windows, with no marker outside
the rules that stock blocks break too. Which of the judged windows hold the
ECO's new gates and rerouted wires was not worked out, and no further draw
was run on the ECO'd top, so its DRC coverage is that of one draw.

The own checks passed on the ECO'd netlist (``make checks-eco``,
``runs/checks-eco.txt``): clamps, the four-state supply cycle and reset runs
with the patched bench, scan shift through all 34 chains, the targets, and
flat timing with +29.5 ps of setup at SS (+29.9 ps in release 1.0, on the
same path from ``u_iso_control7/isolate`` to ``agt7_ocm_data[21]``) and
+10.1 ps of hold at FF. Each check refused its bad case, and the ECO's own
two checks refused theirs: the comparison of the released netlist with
itself, and the patched bench on release 1.0's RTL (86 cycles from
``pwr_ring_good`` to the stops' release, against 128).
