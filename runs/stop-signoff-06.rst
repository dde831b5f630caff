stop-signoff-06: the tile signs off on its final layout
=======================================================

The whole sign-off of stop-route-11 passed. It was run by ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clean checkout of commit
0bd7a93 with an empty build folder, which rebuilt the layout bit for bit
(the final DEF's checksum equals that of the working build), and took 29
minutes. The full list of checks is in ``runs/signoff-ring_stop.txt``::

    PASS  rebuilt      9 of 9 items passed, 15 s
    PASS  slack        30 of 30 items passed, 186 s
    PASS  drc          3 of 3 items passed, 1431 s
    PASS  mutants      2 of 2 items passed, 1697 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ring_stop: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

======================================= =========================================
Figure                                  Value
======================================= =========================================
setup, func, SS / TT / FF               +20.7 / +57.2 / +75.1 ps (ring outputs)
hold, func, SS / TT / FF                +31.0 / +20.3 / +11.4 ps
setup, shift, SS                        +9020.7 ps
clock arrival at the registers, SS      183.2 ps, port skew 21.7 ps (at most 50)
static drop, VDD_RING / VSS             0.266% / 0.332% (at most 0.4%)
power at the workload                   12.15 mW
cells after synthesis / routing         27,131 / 32,575
cell area                               4,640.8 um2 of a 6,552.3 um2 core
die                                     117.720 x 58.860 um, 6,929.0 um2
                                        (goal: at most 6,940)
DRC                                     0 judged, on 36 of 72 windows (21,028
                                        markers in 10 rules that stock blocks
                                        break too, not judged)
coverage, both benches                  100% of lines, 100% of branches
coverage, top bench alone               100% of lines, 99.4% of branches
mutants, both benches                   29 of 30 (96.7%), 18 of 20 (90%)
mutants, top bench alone                27 of 30 (90%), 15 of 20 (75%)
equivalence to the RTL                  outputs, clocks and resets proved;
                                        2,008 of 16,342 compare points rest on
                                        random cycles (see below)
======================================= =========================================

The flow's last report read +20.7 ps of setup and +11.4 ps of hold, equal to
sign-off's to the tenth of a picosecond (correlation-01).

The three mutants that survive both benches are those that the bench notes
answer (Survivors of the earlier draws): the order of free handles (0), a
record that only an eleventh outstanding request would use (101) and table
entry 43 in the wrap-around search (108), which legal traffic never reaches.

The ``rtl`` check proves every output, clock and reset equal to the RTL but
leaves the next states of 2,008 registers to 20,000 random cycles. They are
the registers loaded through the check-bit encoders and decoders (table tags
and originators, snoop data, queue stores, check bits), whose parity trees
its SAT engine does not prove at its conflict limit. Synthesis keeps every
register and its polarity. Keeping the encoder and decoder as blocks, leaving
them untouched or rebuilding their parity trees left the same points open. The
equivalence checker of the flow proves the placed netlist fully equal to the
RTL in CI, and sign-off's ``equiv`` check proves the final netlist fully equal
to the synthesized one.
