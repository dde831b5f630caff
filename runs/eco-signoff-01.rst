eco-signoff-01 to eco-signoff-03: first sign-off runs of the ECO'd top
======================================================================

``signoff/snoop_ring_eco.toml`` signs off the top of release 1.1: the same
locked limits, the patched RTL and bench through ``eco/design.json``, the
resynthesized patched netlist as ``files.synth``, a ``[frozen]`` table
against release 1.0's routed top and goals on the ECO's size. Three runs
failed before the whole run passed (eco-signoff-04).

eco-signoff-01 (``--only frozen,lock,design``, commit 566b5d3 with the ECO
uncommitted)::

    FAIL  design       13 of 14 items passed, 62 s
            fail bench/inside: 8 places where the bench reaches inside the design:
            .../tb/snoop_ring_hookup.svh:242 dut.u_stop7, ...
    FAIL  frozen       6 of 7 items passed, 86 s
            fail listed: 1 frozen.except names that match no change: FILLER_*

- The first version of the new assertion read the reset pins of the eight
  ``ring_stop`` instances. The bench must see the design only at its ports,
  so the assertion now judges the first rise of ``agt_ready`` after
  ``rst_n``: the stops leave reset in that cycle (86 cycles after
  ``pwr_ring_good`` in both the pin and the port reading on release 1.0's
  RTL, which the assertion refuses).
- Fillers and decaps are not cells to the frozen check, so the ``except``
  list names only the nine gates and four hold cells that the ECO swept.

eco-signoff-02 (layout, logic and timing groups, commit 566b5d3): every check
that ran passed, frozen with ``cells_added`` 10, ``cells_removed`` 13,
``cells_moved`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 46, and setup
+52.8 ps and hold +10.1 ps as in release 1.0. Goals failed only because the
bench's figures come from the bench, which that run left out.

eco-signoff-03 (the whole run, ``make signoff-eco SIGNOFF_JOBS=6``, commit
5b4797a, 56 minutes)::

    ERROR power        0 of 1 items passed, 654 s
            error run: macro.report: there is no file build/signoff_stop/report.json
    PASS  gatesim      22 of 22 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 3166 s
    PASS  mutants      2 of 2 items passed, 3374 s
    ERROR levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for snoop_ring_eco: run once with --record, and commit it
    SIGNOFF FAIL snoop_ring_eco (not signed off): 28 passed; failed: power, ir, levels, record

Power, IR drop and the levels check read the tile's own sign-off report,
which this build folder did not hold, since release 1.0's runs were made in
clean clones. The tile's whole sign-off was run again on the unchanged tile and passed
with the figures of stop-signoff-06 (stop-signoff-08). The record check needs the
configuration's first row in ``runs/signoff.csv``, which the next run wrote
with ``--record``.

Everything else passed: the bench with the patched runs (15 of 15), gate-level
simulation of the synthesized and the ECO'd netlist (22 of 22), the proofs of
the ECO'd netlist against the patched synthesis (equiv) and against the
patched RTL (rtl), crossings, DRC on the default draw of 150 windows, and
coverage (99.7% of lines, 98.3% of branches).

The mutant draw caught 26 of 30 and 18 of 20. Survivors 3, 6, 26, 30 and 94
are those of release 1.0 (top-signoff-07). Survivor 109 is new to the top's
list: the reset value of ``item_error`` in a stop's launch queue stuck at 1.
Release 1.0's draw counted it caught, but a copy of the RTL with that reset
value at 1 in every stop passes all eleven runs of the released bench on
release 1.0's RTL and of the patched bench on the patched RTL, and so does a
copy whose flag is never set. From the RTL, every push writes the flag and a
shift moves stale flags only into slots without an entry, so no stale flag
reaches a launched partial response; the mutant looks equivalent, and no
test was added for it. The answer's error bit, which the second copy drops,
is not checked by any run of the top bench. Both are listed in the README.
