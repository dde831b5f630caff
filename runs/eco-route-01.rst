eco-route-01 to eco-route-03: the functional ECO of release 1.1 on the routed top
==================================================================================

Release 1.1 changes the reset value of ``SETTLE_COUNT`` from 0x40 to 0x80 in
the APB register, its launch copy and the ``clk``-side shadow. Release 1.0
(commit 1cf7d9a) carries no spare cells, so the change is an all-layer ECO on
its routed top, ``build/flow_top/final.odb`` as make rebuilds it (final DEF
sha256 e1d78d62...). The patched top was synthesized with the released
settings (12,740 cells against 12,723), and the equivalence checker, run
register by register on the released and the patched netlist, named the six
registers whose next state differs::

    NOT-EQUIVALENT (mode strict)
    diagnosis (unchecked): points that differ, with registers paired by name or behaviour (6):
      u_apb_regs.settle_count[6]$_SDFFE_PP1P_:data, u_apb_regs.settle_count[7]$_SDFFE_PP0P_:data,
      u_apb_regs.launch_settle_count[6]$_SDFFE_PP1P_:data, u_apb_regs.launch_settle_count[7]$_SDFFE_PP0P_:data and 2 more

Three ways of taking that into the database were tried on the same start.

- eco-route-01. The router's own command that makes a placed design follow
  a new netlist reconciled the whole top with the resynthesized one: it added
  17 cells, removed 454 (186 BUFx3 and 86 HB1xp67 among them, the top's
  repair and hold buffers) and changed the master of 3,112 cells, the scan
  flops back to plain ones. That is a new netlist, not an ECO, and it was not
  used.
- eco-route-02. A first version of ``flow/top/eco_netlist.tcl`` copied each
  changed register's whole fan-in cone, back to registers and ports: 79 gates,
  most of them the address decode, which the released top already has.
- eco-route-03. The script now gives every net of both cones a signature, its
  64 values for random values at the cone's starts (registers, blocks and
  ports, which keep their names), and serves a patched net by a released net
  of the same signature where there is one. 13 nets were reused and 10 gates
  copied. The equivalence checks of the sign-off run prove the result
  (eco-signoff-04).

The ten new gates take the patched netlist's names with an ``eco_`` prefix.
Each starts at the mean of the cells on its nets, the fillers and decaps
within 2 um and a row of it make room, and the placer legalises the new
gates with every released cell locked. The changed registers keep their
cells, names, scan pins and clock, and only their data pins move. The old
data cones, nine gates and four hold cells that nothing else read, are swept.
Only nets that gained, lost or changed pins lose their wires and are routed
again, and the router found no violation. The stage takes 8 s and the final
stage 31 s.

========================================== ================ ================
Figure                                     release 1.0      eco-route-03
========================================== ================ ================
top cells, routed, without fill and taps   27,214           27,211
gates added / removed                      --               10 / 13 (4 hold)
cells moved or resized                     --               0 / 0
nets routed again (sign-off's count)       --               46
fillers and decaps taken out / placed       --               89 / 121
router violations                          0                0
flow, setup at SS / hold at FF, ``func``   +52.7 / +10.1 ps +52.7 / +10.1 ps
flow, setup at SS / hold at FF, ``shift``  +523.9 / +10.1   +524.0 / +10.1
========================================== ================ ================

The script found the changed registers' cones, starts and old gates by query,
and names no register or net. Its report is ``build/flow_eco/reports/eco.rpt``.
