repair-signoff-01 to repair-signoff-04: sign-off of release 1.3
================================================================

A partial run of the tile's layout, logic and timing checks came first and
passed (power 10.00 mW, setup +19.8 ps, hold +10.7 ps). The first whole run
of the tile (repair-signoff-01) failed on the mutant check alone::

    ERROR mutants      0 of 1 items passed, 553 s
            error run: the bench does not build: %Error-PINNOTFOUND: build/release-1.3/src/tb/stop_ring_tb.sv:254:10: Parameter not found: 'IFT_DEPTH'

The mutant check builds each bench on the mutated netlist, which has no
parameters, and the eight-tile bench sets ``IFT_DEPTH`` to 40. An extra bench
must not override parameters, so the eight-tile bench left the tile's
configuration and runs from make and CI only.

The next run (repair-signoff-02) passed, with three survivors in the tile's
draw. Two are answered in the bench notes (the order of free handles, and
table entry 43 in the wrap-around search). The third kept one of the outcome
queue's two new places in reset, which no run reached::

    note: survivor 105 (control): rtl/stop_queue.v:47: g_rail[0].u_rail.u_insert.u_outcome_queue.rst stuck at 1 as the condition of 'store[i] <= {WIDTH{1'b0}};'

The top's first whole run passed with release 1.1's routed top as its frozen
start. Once release 1.3's sign-off stopped building release 1.1's ECO, the
start became release 1.0's routed top, whose ports, pins, pin order and
outline the ECO had kept, and the top's run was made again (62c1cd3).

The run ``outcome_queue`` was then made to fill all eight places
(a6ef878), and it fails on a scratch copy of the RTL that never stores in
places 7 and 8. The whole run again (repair-signoff-03) passed with that
survivor caught, and the top's (repair-signoff-04) passed over it, with its
frozen check judging the top's ports, pins, pin order and outline against
release 1.1's top::

    SIGNOFF PASS ring_stop_1.3: 29 passed; not applicable: macros, antenna, levels, faults, record
    PASS  frozen       4 of 4 items passed, 72 s
    SIGNOFF PASS snoop_ring_1.3: 31 passed; not applicable: antenna, faults, record

========================== ==================== ====================
Figure                     tile                 top
========================== ==================== ====================
power at TT, workload      10.00 mW             88.4 mW
setup at SS, func / shift  +19.8 / +9,019.8 ps  +59.4 / +525.9 ps
hold at FF                 +10.7 ps             +10.9 ps
static drop                0.25% VDD_RING,      1.42% VDD_RING,
                           0.25% VSS            0.77% VDD, 1.21% VSS
mutants caught, all /      29 of 30 / 19 of 20  27 of 30 / 19 of 20
control
coverage, lines / branches 100 / 100%           99.7 / 98.3%
DRC windows judged         36 of 72             150 of 750
========================== ==================== ====================

The top's survivors (6, 26, 30 and 94) are the four of earlier draws that
the tile bench catches and the top's configuration cannot run (the bench
notes, Survivors of the earlier draws). The tile's equivalence check rests
2,047 of its 16,504 compare points on random cycles. Only the default DRC
draw was judged on either layout.
