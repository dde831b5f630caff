Project checks
==============

The sign-off command judges most of the ring, but it does not look at power
domains, scan chains, flat timing across the two levels or the floorplan
targets of the specification. Seven checks of the project's own cover these,
which read the files that the flows of both levels write and never start a
flow. They run from ``make checks`` (the fragment ``checks/checks.mk``)
outside CI, and each one also runs its bad case from ``tests/cases`` and
requires it to fail with the message in the case's ``expect.txt``.

A check that cannot run fails. A missing input, a netlist or report that
cannot be read, a crash or an unconstrained path gives FAIL, never a skip.

Inputs
------

Every input is a make variable, so the same targets run on placed data by
naming those files on the command line.

========================= =========================================== =================
Variable                  Default                                     Used by
========================= =========================================== =================
``CHECK_TOP_NETLIST``     ``build/flow_top/final.v``                  all but targets
``CHECK_STOP_NETLIST``    ``build/flow_stop/final.v``                 all
``CHECK_TOP_DEF``         ``build/flow_top/final.def``                targets
``CHECK_TOP_PLACED_DEF``  ``build/flow_top/5_place.def``              targets, estimate
``CHECK_STOP_DEF``        ``build/flow_stop/final.def``               targets
``CHECK_STOP_PLACED_DEF`` ``build/flow_stop/5_place.def``             targets, estimate
``CHECK_TOP_SPEF``        ``build/flow_top/final.spef``               flat timing
``CHECK_STOP_SPEF``       ``build/flow_stop/final.spef``              flat timing
``CHECK_TOP_CHAINS``      ``build/flow_top/reports/scan_chains.txt``  scan
``CHECK_STOP_CHAINS``     ``build/flow_stop/reports/scan_chains.txt`` scan
``CHECK_STOP_FLOORPLAN``  ``build/flow_stop/reports/floorplan.rpt``   targets
``CHECK_STOP_LEF``        ``build/flow_stop/views/ring_stop.lef``     targets, estimate
``CHECK_STOP_MODEL``      ``netlist`` (or ``rtl``)                    four-state runs
========================= =========================================== =================

Cell behaviour comes from the kit's SS Liberty of the three thresholds.
``checks/cell_models.py`` writes a Verilog model of every cell that the
netlists use into ``build/checks/four_state/cells.v``: an assignment for each
function, a flop or latch for each state group, and the clock gate from its
Liberty pins. The kit's own Verilog models are not in this platform.

Clamps (``make check-clamps``)
------------------------------

``checks/check_clamps.py`` parses the routed top netlist and follows every
output bit of every ``u_stopN``.

- A ring output (``req_out_*``, ``presp_out_*``) must drive exactly the
  matching input of the next stop (request) or the previous stop (response),
  with no top cell, port or second driver on the net.
- Every other output may reach only cells of its own stop's clamp wrappers
  (``u_port_clampN``, ``u_status_clampN``, ``u_idle_clampN``). It may pass
  several of them, but no register, port, other stop or cell outside them.
- Each net that leaves a wrapper on such a path is evaluated from the
  Liberty functions in three-valued logic, back to the registers and ports
  behind its enable. With ``test_mode`` at 1 it must follow its stop output.
  With ``test_mode`` and ``scan_en`` at 0 there must be one state of those
  registers in which every output of the stop is held at the wrapper's value
  (0, or 1 for the idle flag) and one in which all follow again.

The rule on clamped outputs is the acceptance check of the requirements.
The rule on ring nets holds the interface specification's hops free of top
cells, and the test-mode half of the last rule covers design review R7
statically. The check passes only with no fault of any kind, and it prints
the counts of output bits, ring nets, clamped outputs and nets leaving the
wrappers.

Power cycle and reset (``make check-power-cycle``, ``make check-reset-x``)
--------------------------------------------------------------------------

The four-state simulator runs ``tb/power_x_tb.sv`` and ``tb/reset_x_tb.sv``
on the top netlist, with the stops as their netlist (or as RTL with
``CHECK_STOP_MODEL=rtl``), from unknown registers and without cell timing.
The benches are those of the RTL and are described in the testbench notes.
A run passes when its last line is ``BENCH PASS`` and no line holds
``BENCH FAIL``.

Always-on flops through the supply cycle (``make check-power-flops``)
-----------------------------------------------------------------------

The supply cycle of ``power_x_tb`` runs again under
``checks/power_flops_tb.sv``, which samples every sequential cell of the top
outside the eight stops a quarter cycle after each rising edge of ``clk``,
from the fall of ``pwr_ring_req`` to the end of the run. Any unknown bit
fails the run, with the instance named. ``checks/power_flops.py`` reads the
list from the netlist under test at each run, through the kit's Liberty, and
writes it into the build folder. The 8 clock gates are sequential cells too,
and for each the check watches its latch as well as its output, since the
output reads 0 whenever the clock is low. The run reports how many cells it
watched, and the check fails when the list is empty, when the netlist does not
hold exactly eight stops, when a connected cell has no Liberty, or when the
count or the final line is missing from the log. The outputs-only check above
still runs, and must pass on the bad case ``snapshot_flop_unknown``, so that
the case keeps showing an unknown that only this check catches.

The watch wants the stops as netlist. A stop's ``sts_idle`` in RTL is a
register, which keeps the bench's forced unknown for one cycle after the
force is released at the end of the stop reset, when the isolation is already
open, so every ``stop_idle_seen`` flop of the top would read unknown for a
cycle that a stop netlist never shows.

Scan shift (``make check-scan``)
--------------------------------

``checks/scan_flush.py`` takes the chain lengths from the scan reports of both
levels, checks that they add up to the scan flops of the netlist, and writes
a bench that shifts every chain at once with ``scan_en`` and ``test_mode`` at
1. Each chain gets alternating bits for one chain length, then ones, then
zeros, then pseudo-random bits, and its output is compared in every cycle
with what entered one chain length before. The scan flop has only QN, so
every stage inverts, and the expected bit is inverted when the length is
odd. A chain passes when every compared bit matches.

The bench runs once on the stop (four chains) and once on the top with eight
stop netlists (34 chains), in the four-state simulator, or two-state in
Verilator with ``CHECK_SCAN_SIMULATOR=verilator``. Stop chains reach the
ports only through the status clamps, so the top run also covers R7.

Targets (``make check-targets``)
--------------------------------

``checks/check_targets.py`` holds the figures below. Utilization after
placement and routing is reported, not judged, because repair and the tree
add cells after sizing.

========================= ===================================================== ==================
Target                    Measured as                                           Limit
========================= ===================================================== ==================
stop utilization          ``CORE_UTILIZATION`` and the floorplan report's        62% +-0.5 at sizing
                          sizing figure
SLVT share                ``_SL`` cells over all cells of each netlist, taps,    35% at each level
                          fill and decap aside
channels in a row         gap between neighbouring stops in the top DEF         10 um
U-turn channels           gap between the die edge and the end stops            10 um
signal layers             flow settings, wires and pins in the DEFs             M6 tile, M7 top
supply layers             special wires in the DEFs; M8 and M9 of the top must  M6 tile, M8-M9 top
                          carry VDD, VDD_RING and VSS and nothing else
========================= ===================================================== ==================

Flat timing (``make flat-timing``)
----------------------------------

``checks/flat_timing.tcl`` links the top netlist with the stop netlist
under every ``u_stopN``, reads the top's SPEF and each stop's SPEF under its
instance, then the committed SDC of the top. It runs four sessions, func and
shift each at SS and at FF, one corner a session. It lists the worst setup
and hold slack of each of the 16 hops (the four U-turns marked), of the
stop outputs into the top and of the top into the stop inputs, the slack of
every ``agt*`` output (design review R10), and the whole design. It fails on
any negative slack, an ``agt*`` output without a constrained path, or a net
with loads but no parasitics. Where a level has no SPEF, its parasitics are
estimated from its placed DEF, and a top without SPEF is timed with ideal
clocks, which the output states.

A net that crosses a stop boundary is stitched from three SPEF pieces. On
the U-turn net of ``req_out_data[73]`` from stop 3 to stop 4 the joined net
carries 15.51 fF of wire, the sum of the pieces in the stop, the top and the
next stop (0.27, 7.88 and 7.36 fF).

Bad cases
---------

Each netlist case is an edit of the current netlist, written by
``checks/edit_netlist.py`` into ``build/checks/cases``, so it follows the
design as it changes. The last three cases belong to the editor, the model
writer and the parasitic estimate (``checks/estimate_spef.tcl``) and run from
``make check-case-tools``.

===================== ======================================================== ==================================
Case                  Input                                                    Refused with
===================== ======================================================== ==================================
clamp_bypassed        ``agt3_snoop_valid[0]`` driven straight by stop 3, and   stop output reaches a port directly
                      a second snoop valid fed to its port buffer unclamped
clamp_into_register   a status register of the top fed from ``sts_ce`` of      stop output reaches top logic
                      stop 5                                                   outside its clamps
clamp_enable_open     the enable inputs of ``u_port_clamp6`` tied to 0         no enable state clamps every output
clamp_enable_tied     the same on ``u_port_clamp2``, in the power cycle        agent outputs of stop 2 not clamped
snapshot_flop_unknown the data input of ``go_fields[5]`` in the APB block,     unknown at always-on flop
                      the copy of ``ERR_INJ`` at a GO write, tied to x; no
                      output and no read shows it
flops_none            a top netlist without a flop                             no flop found
reset_lost            the ``agt_ready`` register loaded with x                 unknown ``agt_ready`` after reset
scan_link_broken      the scan input of one table flop of the stop tied to 0   one of four chains fails
targets_top_layer     top settings with ``MAX_ROUTING_LAYER=M8``               top routing setting
flat_period_cut       ``clk`` at 600 ps after the SDC                          negative slack, exit 1
edit_unmatched        an edit naming an instance that does not exist           the editor refuses it
model_unknown_cell    a netlist with a cell that the kit lacks                 the model writer refuses it
estimate_bad_def      a DEF with a cell that the kit lacks                     the parasitic estimate refuses it
===================== ======================================================== ==================================

Results
-------

The last run used the routed top of top-route-08 and the routed stop of
stop-route-11 on the default inputs above, with the placed DEFs of both
levels (``runs/checks-final.txt``, run checks-final). Every check passed and
every bad case was refused (``make checks``, 9 minutes on four threads). The
run before it, on top-route-07, failed flat timing on stop 5's agent outputs
(top-signoff-06), which the ECO of top-route-08 mended.

========================= ===========================================================
Check                     Result
========================= ===========================================================
clamps, ring nets         2,752 of the 5,176 stop output bits, all without a top cell
clamps, outputs           2,424 clamped outputs, each entering only its own wrappers
clamps, enables           2,427 nets leave the wrappers, all held by the enable and
                          released in test mode, and each stop is isolated by its
                          own ``u_iso_controlN`` register
power cycle               pass, 2,196 cycles with every stop output unknown, with
                          the stops as netlists
reset                     pass, no unknown control output after reset
scan, stop                4 chains of 1,309, 1,309, 1,309 and 1,306 flops, all pass
scan, top                 34 chains and 44,980 scan flops, all pass, with chain 32
                          of 2,663 and chain 33 of 453 flops
stop utilization          62.00% at sizing, 66.9% placed, 71.2% routed
SLVT share                16.0% in the stop, 0% in the top
channels                  2.376 um between stops in both rows, U-turns 9.072 um
                          (west) and 9.018 um (east)
layers                    signals up to M6 in the stop and M7 in the top, M8 and
                          M9 with VDD, VDD_RING and VSS only
flat timing               pass in all four sessions, below
========================= ===========================================================

Flat timing in func, worst slack in ps. In shift the whole design has 455.1
ps of setup at SS and 10.1 ps of hold at FF.

=========================== ========= ======== ========= ========
Group                       setup SS  hold SS  setup FF  hold FF
=========================== ========= ======== ========= ========
whole design                29.9      31.0     272.2     10.1
12 hops in the rows         163.3     77.2     516.9     32.3
4 U-turns                   153.7     129.6    497.5     72.5
stop outputs into the top   58.9      115.3    288.7     51.1
top into stop inputs        52.2      55.5     448.6     12.8
2,337 ``agt*`` outputs      29.9               272.2
=========================== ========= ======== ========= ========

The worst setup path of the whole design at SS runs from the isolation
register of stop 7 through its clamp to ``agt7_ocm_data[21]``, and the worst
hold path at FF runs between two agent-port data registers of stop 7's port,
on a scan input.

Survivor 109
------------

Survivor 109 of release 1.1's top draw resets the launch queue's error flag
(``item_error``) to 1. An empty queue shows the stale flag in bit 26 of
``launch_payload``, but the response merge takes that payload only on a launch,
which needs a valid head, and every valid place was written by a capture since
reset. The mutant is equivalent in every rail, so no bench can catch it.

The make targets are in ``tools/survivor.mk``. ``make survivor-109`` (26 s) proves this on the launch queue and the response
merge, joined as in ``stop_rail`` with every other input free
(``checks/launch_pair.v``), because the whole ``stop_rail`` gave no answer in 23
minutes. The mutant is synthesized, and the equivalence checker proves the
netlist equal from one reset cycle to the mutant and to the released RTL.
``make survivor-109-refused`` sets the flag to 0 on capture instead, and passes
only on the difference.

========================================= ============================= ======
Comparison                                Result                        Time
========================================= ============================= ======
mutant against its netlist                equivalent                    2.3 s
released RTL against the mutant's netlist equivalent                    21.8 s
bad case against the released RTL         differs, ``presp_out_data``   2.5 s
                                          bit 26, trace cycle 16
========================================= ============================= ======


The own checks of release 1.3 ran on its routed top and tile
(``runs/checks-1.3.txt``, run checks-1.3) and all passed, every bad case
refused. The supply cycle watched 3,138 always-on cells (3,130 flops and 8
clock gates, 3,146 bits) for 3,330 cycles with no unknown. Flat timing gives
+34.3 ps of setup at SS and +10.7 ps of hold at FF in func, the stop fills
62.28% of its core at sizing, and its SLVT share is 17.5%.

Limits
------

- The clamp check relies on the wrapper instance names that the top keeps
  after flattening. A clamp that synthesis moved out of its wrapper would be
  reported as logic outside the clamps.
- The four-state runs use cell models written from Liberty, not the kit's
  Verilog, which this platform lacks, and no cell timing. A flop with an
  unknown asynchronous reset takes its data, which is optimistic.
- The scan bench checks shift only, not capture, and takes its chain lengths
  from the scan reports, so a chain that the report and the netlist both get
  wrong in the same way would pass.
- The signal layer bound on routed DEFs repeats the limit of the routing check
  of sign-off. Here it also covers the placed DEFs and the flow settings.
