stop-route-02: ring outputs after the port nets were held
=========================================================

With the port nets held (stop-route-01), the same flow ended 14.2 ps short at
SS in the final report, on the partial-response outputs::

    209.4  clock network delay (propagated)
    282.1 v g_rail[0].u_rail.u_merge.presp_out_data[15]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
    299.6 ^ _26080_/Y (INVx1_ASAP7_75t_SL)
    344.4 ^ output3102/Y (BUFx4f_ASAP7_75t_SL)
    346.8 ^ presp_out_data[15] (out)
    332.6   data required time         -14.2 slack (VIOLATED)

The path itself is short (three cells), but its output buffer and inverter
were left small. Each stage's repair worked against the reference register
chosen before it, and the register chosen again after legalization gave the
ring outputs up to 22 ps less (stop-cts-01). Holding the port nets did not
stop repair from sizing the port buffers, but it started the repair from
another place, which this time left the outputs short.

The setup margin of the repair behind the tree was raised from 10 to 25 ps
and that on the global routes from 5 to 20 ps (``CTS_SETUP_MARGIN`` and
``GRT_SETUP_MARGIN`` in ``flow/ring_stop/config.mk``). Repair then sized the
output paths up and the final report met setup (stop-route-03), with 3 um2
less design area than stop-route-01.

================================ ========== ========== ==========
WNS at SS, func (ps)             route-01   route-02   route-03
================================ ========== ========== ==========
port nets held                   no         yes        yes
margins, tree and routes (ps)    10, 5      10, 5      25, 20
after the tree                   -9.3       -19.0      3.4
after repair on global routes    2.9        7.7        4.4
final, extracted                 11.9       -14.2      2.1
sign-off                         26.0       --         29.0
hold at FF, final (ps)           5.0        4.3        5.1
================================ ========== ========== ==========

Sign-off reads the ring outputs about 25 ps better than the flow's final
report, because it picks its own reference register after its own extraction.
The flow's figure is therefore the safe side. stop-route-02 itself was not
signed off.
