correlation-02: the flow's last report against sign-off on release 1.1's top
============================================================================

Release 1.1's top is release 1.0's routed top after the functional ECO
(eco-route-03, final DEF checksum 3fc7abc8). Its last stage is the released
top's final stage, with the same output delays and OpenROAD's extraction, run
on the ECO's database. ``make correlate-eco`` reads the ten worst endpoints of
that stage's report (``build/flow_eco/reports/final_timing.rpt``) on each side
and times them again on the ECO's final netlist with the parasitics of the
ECO'd top's last whole sign-off run (eco-signoff-04). It writes
``build/correlation/snoop_ring_eco.txt``. The run was at commit 34e7994, with
nothing rebuilt.

The flow's SPEF of the ECO equals sign-off's extraction (``SS.spef``) net for
net. Both hold 34,443 nets with the same total capacitance, the ten ``eco_``
nets included, and the files differ only in the hierarchy divider of the
header. The differences below therefore come from the timers alone.

Setup at SS (ps):

=========================== ====== ======== ======
Endpoint                      Flow Sign-off   Diff
=========================== ====== ======== ======
u_stop3/agt_req_data[177]     52.7     52.8   +0.1
u_stop6/agt_lresp_handle[0]   58.9     58.9   +0.0
u_stop1/agt_lresp_handle[1]   59.6     59.6   -0.0
u_stop2/agt_req_data[178]     60.0     59.9   -0.1
u_stop6/agt_lresp_handle[1]   61.0     61.0   -0.0
u_stop2/agt_lresp_handle[0]   61.4     61.3   -0.0
u_stop1/agt_lresp_handle[0]   61.8     61.7   -0.0
u_stop3/agt_lresp_handle[1]   61.8     61.9   +0.1
u_stop3/agt_req_data[133]     63.0     62.9   -0.0
u_stop5/agt_lresp_handle[1]   63.7     63.6   -0.1
=========================== ====== ======== ======

Hold at FF (ps):

==================================================== ====== ======== ======
Endpoint                                               Flow Sign-off   Diff
==================================================== ====== ======== ======
u_agent_port7/req_data[134]$_SDFF_PP0_/SI              10.1     10.1   -0.0
u_agent_port7/req_data[130]$_SDFF_PP0_/SI              11.3     11.3   -0.0
u_ring_status/snap_ce_count[126]$_SDFFE_PP0P_/SI       11.7     11.7   -0.0
u_agent_port3/req_data[12]$_SDFF_PP0_/SI               11.8     11.8   +0.0
u_agent_port0/lresp_handle[3]$_SDFF_PP0_/SI            11.9     11.9   +0.0
u_agent_port0/lresp_handle[1]$_SDFF_PP0_/SI            12.2     12.2   +0.0
u_agent_port3/req_data[74]$_SDFF_PP0_/SI               12.2     12.2   -0.0
u_agent_port2/req_data[66]$_SDFF_PP0_/SI               12.2     12.3   +0.0
u_iso_control0/port_occupied_seen$_SDFF_PP1_/SI        12.4     12.4   +0.0
u_ring_status/gen_stop[2].ce_total[13]$_SDFF_PP0_/SI   12.4     12.4   +0.0
==================================================== ====== ======== ======

The largest difference is 0.1 ps on each side.

Against release 1.0
-------------------

The ten endpoints on each side are those of release 1.0's final layout
(correlation-01, top-route-08 against top-signoff-07). In the flow's report
no slack of the twenty moved by more than 0.07 ps, which turned
``u_stop1/agt_lresp_handle[1]`` from 59.7 to 59.6 ps and let
``u_stop1/agt_lresp_handle[0]`` pass ``u_stop3/agt_lresp_handle[1]``, both at
61.8 ps. Sign-off's reading differs from release 1.0's only for
``u_stop1/agt_lresp_handle[0]`` (61.7 ps against 61.8 ps), and the hold table
is release 1.0's, figure for figure. The largest difference stays at 0.1 ps.

None of these endpoints lies on the ECO's new gates or changed registers,
whose paths have hundreds of picoseconds of setup margin and at least
23.0 ps of hold (eco-timing-01). The table shows that the ECO left the
agreement of the two readings as it was. It does not compare the new gates'
paths endpoint by endpoint. Those paths were timed in eco-timing-01 on the
flow's parasitics, which are sign-off's, as shown above.

Checks
------

``make correlate-eco ECO_BUILD=build/eco_windows_missing`` stopped with
make's error 2, because the report was missing. ``flow/correlate.py`` given
a report without a ``max_delay/setup`` table exited with ``correlate: no
max_delay/setup table``.
