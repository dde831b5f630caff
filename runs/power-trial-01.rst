power-trial-01: clock gates, pins from the abstract and spare cells
===================================================================

The first layout of release 1.2's tile. Synthesis turned register enables
into clock gates (``ICGx1_ASAP7_75t_R``, at least eight flops a gate, none
behind the table's own gates), the floorplan took the die and the 1,269
signal pins from release 1.0's abstract, and 15 groups of spare cells were
placed and locked before scan. Tree buffers and repair margins were release
1.0's. The settings were those of commit 6addcf2 with the tree and margin
lines left out, and the tie cells of the spare groups were not yet held, so
repair gave each spare input a tie cell of its own (495 in all).

Synthesis reported 244 new gates for 1,816 flops, and 616 flops with an
enable in sets of fewer than eight. The whole flow took 6 minutes. The
sign-off's power, slack and frozen checks alone judged it (10 minutes)::

    PASS  frozen       4 of 4 items passed, 116 s
    PASS  slack        30 of 30 items passed, 250 s
    figures: power_mw=10.669 period_ns=1 setup_slack_ns=0.032027 hold_slack_ns=0.010703

============================== ============= ==============
Figure                         release 1.0   power-trial-01
============================== ============= ==============
power at TT, workload          12.151 mW     10.669 mW
flops clocked free             3,025         1,239
clock gates                    96            340
clock tree buffers             165           153
clock tree power               2.251 mW      2.050 mW
setup at SS (sign-off)         +20.7 ps      +32.0 ps
hold at FF (sign-off)          +11.4 ps      +10.7 ps
============================== ============= ==============

Clock gating took 1.5 mW, less than the 2.5 to 2.8 mW that the analysis
gave as an upper figure, because the gated queues and records load on many
cycles at the workload's full ring (0.94 mW for 4,024 gated flops against
0.19 mW for the 2,208 of release 1.0). The tree, at 2.05 mW, became the
largest single cause, and setup ended 32 ps above the bar, so the next trial
changed the tree's buffers and the margins.
