stop-route-04: edge straps and a second repair round
====================================================

With the two edge straps of stop-signoff-01 in the grid, placement and the
tree came out as before, but the global routes changed near the edges. Repair
on the global routes left the partial-response outputs on the west edge with
small output buffers again, and the final report missed by 12.2 ps at SS::

    210.6  clock network delay (propagated)
    283.4 v g_rail[0].u_rail.u_merge.presp_out_data[15]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
    298.4 ^ _26080_/Y (INVx1_ASAP7_75t_SL)
    342.5 ^ output3102/Y (BUFx5_ASAP7_75t_SL)
    344.9 ^ presp_out_data[15] (out)
    332.7   data required time         -12.2 slack (VIOLATED)

Sign-off passed the same layout with 14.8 ps at SS and 4.8 ps of hold at FF,
and both drops within the limit::

    PASS  ir           2 of 2 items passed, 593 s
    PASS  slack        30 of 30 items passed, 142 s

The cause is the one of stop-route-02. Repair worked against the reference
register chosen before legalization, and the register chosen after it gave
the outputs less. Repair on the global routes now runs twice, reading
the constraints again after each legalization (``REPAIR ON GLOBAL ROUTES`` in
``flow/ring_stop/grt.tcl``). The second round sized the outputs against the
new choice, for 24 um2 more cell area, and sign-off then read 29.9 ps at SS
(stop-signoff-02).

Sign-off times a port delay from the reference register's late arrival on
both sides of a setup check, and the flow from its early arrival on the
capture side, so the flow reads every ring output about 25 ps worse than
sign-off. Its final figure is the safe one.

================================ ========== ========== ==========
Figure                           route-03   route-04   route-05
================================ ========== ========== ==========
edge straps                      no         yes        yes
repair rounds on global routes   1          1          2
WNS at SS after global routes    4.4        -16.5      4.3
WNS at SS, final report (ps)     2.1        -12.2      0.2
WNS at SS, sign-off (ps)         29.0       14.8       29.9
hold at FF, final report (ps)    5.1        4.8        4.8
worst drop, VDD_RING             0.427%     0.353%     0.344%
worst drop, VSS                  0.640%     0.337%     0.300%
cell area, sign-off (um2)        4415.2     4414.2     4438.5
================================ ========== ========== ==========
