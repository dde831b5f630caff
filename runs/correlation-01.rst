correlation-01: the flow's last report against sign-off
=======================================================

The flow's final report read the tile's ring outputs about 30 ps worse than
sign-off (stop-route-07 +5.0 ps against stop-signoff-04 +31.8 ps), so a path
judged in the flow could not be trusted to the picosecond at sign-off. The
same endpoints were timed in both readings, one corner a session, and the
differences were taken apart.

Causes
------

- Output ports. The port budgets count from a reference register at the mean
  clock arrival. The router's timer takes that register's early arrival for
  an output's setup and its late one for hold, less the common-path credit.
  Sign-off's timer takes the late arrival for setup and the early one for
  hold. At SS the two arrivals lie 37 to 39 ps apart, which was the whole
  gap on the tile (presp_out_data[59]: required time 330.7 ps against
  361.7 ps, arrival 329.8 ps in both). Inputs are read alike by both.
- Parasitics. The router's extractor reads the clock tree's non-default-rule
  nets with about a quarter less capacitance than sign-off's (top
  ``clknet_0_clk`` 14.8 fF against 19.6 fF, ``clknet_0_clock_root`` 19.5 fF
  against 24.4 fF). On the tile this moved nothing measurable. On the top it
  put the trunks 20 ps early at SS and left agent-input paths 11 ps worse in
  the flow than at sign-off (top-route-05, first reading).
- Neither the parasitics' corner (one rules file serves every corner) nor
  the derates, the output loads or the clock propagation differed.

Fixes
-----

- Behind the tree, each output delay is set again against the clock edge,
  less the reference register's late arrival at the slow corner for setup
  and its early arrival at the fast corner for hold (``read_constraints`` in
  both levels' stage scripts). The committed SDC is unchanged and sign-off
  reads it as before.
- The final stage of both levels extracts with OpenROAD's extractor from the
  DEF, with the platform's via resistances in ohms. Its SPEF is equal to
  sign-off's, net for net.
- ``make correlate`` prints the table below from the last sign-off run.

Before: stop-route-07 against stop-signoff-04, top-route-04 against top-signoff-05
----------------------------------------------------------------------------------

Tile, setup at SS (ps):

================== ====== ======== ======
Endpoint             Flow Sign-off   Diff
================== ====== ======== ======
req_out_data[113]     5.0     35.4  +30.3
req_out_data[130]     6.9     37.0  +30.1
req_out_data[116]     7.2     36.9  +29.7
req_out_data[71]      7.3     37.4  +30.1
presp_out_data[68]    8.2     39.1  +30.9
req_out_data[140]     8.4     38.8  +30.3
req_out_data[119]     8.5     38.2  +29.7
req_out_data[112]     8.9     38.2  +29.3
presp_out_data[76]    9.1     39.8  +30.7
presp_out_data[37]    9.6     42.3  +32.7
================== ====== ======== ======

Tile, hold at FF (ps):

============================================================ ====== ======== ======
Endpoint                                                       Flow Sign-off   Diff
============================================================ ====== ======== ======
g_rail[0].u_rail.u_records.record_tag[11][2]$_SDFFE_PP0P_/SI    4.8      4.5   -0.2
g_rail[1].u_rail.u_launch.item_age[5][0]$_SDFFE_PP0P_/SI        5.2      5.2   -0.0
g_rail[0].u_rail.u_merge.presp_out_data[2]$_SDFF_PP0_/SI        5.2      5.2   +0.0
g_rail[0].u_rail.u_merge.presp_out_data[34]$_SDFF_PP0_/SI       5.2      5.2   -0.0
g_rail[0].u_rail.u_merge.presp_out_data[0]$_SDFF_PP0_/SI        5.4      5.3   -0.0
g_rail[1].u_rail.u_merge.presp_out_data[32]$_SDFF_PP0_/SI       5.5      5.4   -0.1
g_rail[1].u_rail.u_merge.stage_payload[9]$_SDFF_PP0_/SI         5.6      5.6   +0.0
g_rail[1].u_rail.u_merge.stage_payload[8]$_SDFF_PP0_/SI         5.6      5.6   -0.0
g_rail[1].u_rail.u_launch.item_age[5][2]$_SDFFE_PP0P_/SI        5.8      5.8   +0.0
g_rail[0].u_rail.u_table.search_above[39]$_SDFFE_PP0P_/SI       5.8      5.8   +0.0
============================================================ ====== ======== ======

Top, setup at SS (ps):

======================================= ====== ======== ======
Endpoint                                  Flow Sign-off   Diff
======================================= ====== ======== ======
u_stop2/agt_req_data[0]                   40.8     41.1   +0.4
u_agent_port2/req_data[6]$_SDFF_PP0_/D    41.3     46.1   +4.8
u_stop1/agt_req_data[186]                 43.7     46.7   +3.0
u_agent_port2/req_data[8]$_SDFF_PP0_/D    43.8     48.4   +4.7
u_agent_port2/req_data[5]$_SDFF_PP0_/D    45.7     49.2   +3.5
u_agent_port2/req_data[13]$_SDFF_PP0_/D   47.4     51.4   +4.0
u_stop2/agt_req_data[186]                 48.1     50.2   +2.1
u_stop1/agt_req_data[184]                 49.2     48.6   -0.6
u_stop3/agt_req_data[186]                 50.8     47.0   -3.7
u_stop1/agt_req_data[182]                 53.0     55.0   +2.0
======================================= ====== ======== ======

Top, hold at FF (ps):

==================================================== ====== ======== ======
Endpoint                                               Flow Sign-off   Diff
==================================================== ====== ======== ======
u_agent_port6/req_data[96]$_SDFF_PP0_/SI               12.3     11.8   -0.4
u_agent_port6/req_data[98]$_SDFF_PP0_/SI               12.4     12.1   -0.4
u_apb_regs/clear_pending[0]$_SDFF_PP0_/SI              12.5     12.4   -0.1
u_ring_status/gen_stop[6].ce_total[11]$_SDFF_PP0_/SI   12.9     12.4   -0.5
u_agent_port0/req_data[156]$_SDFF_PP0_/SI              13.2     13.0   -0.2
u_agent_port3/req_data[20]$_SDFF_PP0_/SI               13.4     13.4   +0.0
u_agent_port1/req_data[103]$_SDFF_PP0_/SI              13.6     13.5   -0.1
u_ring_status/gen_stop[3].ce_total[11]$_SDFF_PP0_/SI   13.6     13.9   +0.4
u_cfg_shadow/drain_limit[12]$_SDFFE_PP0P_/SI           13.7     13.3   -0.4
u_cfg_shadow/settle_count[11]$_SDFFE_PP0P_/SI          13.8     13.8   -0.0
==================================================== ====== ======== ======

After: stop-route-09 against stop-slack-01, top-route-05 against top-slack-04
-----------------------------------------------------------------------------

Both layouts changed between the two tables (the tile's hold margin, and
repairs that now see the outputs as sign-off does), so the endpoints differ.
The sign-off column comes from sign-off runs of the slack check alone on
these layouts.

Tile, setup at SS (ps):

=================== ====== ======== ======
Endpoint              Flow Sign-off   Diff
=================== ====== ======== ======
req_out_data[122]     30.1     30.2   +0.1
req_out_data[212]     31.3     31.4   +0.1
req_out_data[214]     31.4     31.5   +0.1
req_out_data[220]     31.8     31.9   +0.1
req_out_data[185]     32.0     32.1   +0.1
req_out_outcome[14]   32.1     32.2   +0.1
req_out_data[143]     32.8     32.9   +0.1
req_out_data[49]      33.4     33.5   +0.1
req_out_data[95]      33.5     33.6   +0.1
req_out_data[20]      33.9     33.9   +0.1
=================== ====== ======== ======

Tile, hold at FF (ps):

============================================================== ====== ======== ======
Endpoint                                                         Flow Sign-off   Diff
============================================================== ====== ======== ======
g_rail[0].u_rail.u_table.g_entry[4].stamp[2]$_SDFFE_PP0P_/SI      9.3      9.4   +0.0
g_rail[1].u_rail.u_insert.u_queue.store[3][40]$_SDFFE_PP0P_/SI   11.0     11.0   -0.0
g_rail[1].u_rail.u_resolve.agt_cresp_data[14]$_SDFFE_PP0P_/SI    11.1     11.1   -0.0
g_rail[1].u_rail.u_table.g_entry[5].tag[3]$_SDFFE_PP0P_/SI       11.3     11.2   -0.0
g_rail[1].u_rail.u_table.g_entry[5].answered$_SDFFE_PP0P_/SI     11.3     11.3   -0.0
g_rail[1].u_rail.u_table.g_entry[5].error$_SDFFE_PP0P_/SI        11.3     11.3   -0.0
g_rail[1].u_rail.u_snoop.agt_snoop_data[47]$_SDFFE_PP0P_/SI      11.4     11.4   -0.0
g_rail[1].u_rail.u_table.g_entry[46].tag[0]$_SDFFE_PP0P_/SI      11.4     11.4   -0.0
g_rail[1].u_rail.u_table.g_entry[0].tag[3]$_SDFFE_PP0P_/SI       11.5     11.4   -0.0
g_rail[0].u_rail.u_table.g_entry[44].orig[0]$_SDFFE_PP0P_/SI     11.6     11.6   +0.0
============================================================== ====== ======== ======

Top, setup at SS (ps):

======================================= ====== ======== ======
Endpoint                                  Flow Sign-off   Diff
======================================= ====== ======== ======
u_agent_port4/req_data[4]$_SDFF_PP0_/D    36.0     36.0   -0.0
u_agent_port4/req_data[2]$_SDFF_PP0_/D    42.0     42.0   -0.0
u_agent_port4/req_data[15]$_SDFF_PP0_/D   45.0     44.9   -0.0
u_agent_port4/req_data[0]$_SDFF_PP0_/D    49.4     49.4   -0.1
u_agent_port4/req_data[1]$_SDFF_PP0_/D    52.5     52.5   -0.0
u_stop1/agt_req_data[184]                 55.1     55.0   -0.0
agt2_snoop_data[173]                      55.1     53.3   -1.9
u_agent_port4/req_data[16]$_SDFF_PP0_/D   55.2     55.1   -0.0
agt2_snoop_data[135]                      55.2     53.4   -1.9
u_agent_port4/req_data[6]$_SDFF_PP0_/D    55.2     55.2   -0.0
======================================= ====== ======== ======

Top, hold at FF (ps):

=================================================== ====== ======== ======
Endpoint                                              Flow Sign-off   Diff
=================================================== ====== ======== ======
u_ring_status/gen_stop[4].ce_total[1]$_SDFF_PP0_/SI    9.2      9.2   -0.1
u_agent_port0/req_data[78]$_SDFF_PP0_/SI              10.2     10.2   -0.0
u_agent_port2/req_data[2]$_SDFF_PP0_/D                11.0     11.8   +0.8
u_agent_port2/req_data[15]$_SDFF_PP0_/D               11.3     12.1   +0.8
u_agent_port2/req_data[19]$_SDFF_PP0_/D               11.3     12.1   +0.8
u_agent_port2/req_data[16]$_SDFF_PP0_/D               11.4     12.2   +0.8
u_agent_port2/req_data[8]$_SDFF_PP0_/D                11.6     12.4   +0.8
u_agent_port2/req_data[11]$_SDFF_PP0_/D               11.6     12.4   +0.8
u_ring_status/mchk[2]$_SDFF_PP0_/SI                   12.0     11.9   -0.0
u_agent_port2/req_data[4]$_SDFF_PP0_/D                12.0     12.8   +0.8
=================================================== ====== ======== ======

The largest difference is now 0.1 ps on the tile and 1.9 ps on the top (two
agent snoop outputs, whose reference register in the flow is a different
one at the mean than sign-off's). The final layouts are compared below.

Final layouts: stop-route-11 against stop-signoff-06, top-route-08 against top-signoff-07
------------------------------------------------------------------------------------------

The same comparison on the final layouts, from the parasitics of their whole
sign-off runs (``make correlate`` gives it from the last runs):

Tile, setup at SS (ps):

=================== ====== ======== ======
Endpoint              Flow Sign-off   Diff
=================== ====== ======== ======
req_out_data[221]     20.7     20.7   -0.0
req_out_data[220]     20.9     20.9   -0.0
req_out_outcome[12]   21.4     21.4   +0.0
req_out_data[139]     22.1     22.0   -0.1
req_out_data[96]      23.6     23.5   -0.0
req_out_data[164]     23.8     23.6   -0.1
req_out_data[51]      24.8     24.8   -0.1
req_out_data[112]     25.9     25.9   -0.1
req_out_valid[1]      26.1     26.1   +0.0
req_out_data[7]       26.8     26.7   -0.1
=================== ====== ======== ======

Tile, hold at FF (ps):

============================================================== ====== ======== ======
Endpoint                                                         Flow Sign-off   Diff
============================================================== ====== ======== ======
g_rail[1].u_rail.u_insert.req_out_data[35]$_SDFF_PP0_/SI         11.4     11.4   +0.0
g_rail[1].u_rail.u_insert.u_queue.store[2][75]$_SDFFE_PP0P_/SI   11.7     11.7   -0.1
g_rail[0].u_rail.u_table.g_entry[30].tag[0]$_SDFFE_PP0P_/SI      11.9     11.9   +0.0
g_rail[0].u_rail.u_insert.u_queue.store[1][63]$_SDFFE_PP0P_/SI   11.9     11.9   -0.0
g_rail[0].u_rail.u_insert.u_queue.store[3][99]$_SDFFE_PP0P_/SI   12.0     12.0   +0.0
g_rail[0].u_rail.u_insert.u_queue.store[3][96]$_SDFFE_PP0P_/SI   12.0     12.0   +0.0
g_rail[0].u_rail.u_resolve.agt_cresp_data[5]$_SDFFE_PP0P_/SI     12.1     12.1   +0.0
g_rail[1].u_rail.u_snoop.agt_snoop_data[77]$_SDFFE_PP0P_/SI      12.2     12.2   +0.0
g_rail[1].u_rail.u_records.record_tag[9][4]$_SDFFE_PP0P_/SI      12.2     12.2   +0.0
g_rail[0].u_rail.u_insert.u_queue.store[3][59]$_SDFFE_PP0P_/SI   12.2     12.2   -0.0
============================================================== ====== ======== ======

Top, setup at SS (ps):

=========================== ====== ======== ======
Endpoint                      Flow Sign-off   Diff
=========================== ====== ======== ======
u_stop3/agt_req_data[177]     52.7     52.8   +0.1
u_stop6/agt_lresp_handle[0]   58.9     58.9   +0.0
u_stop1/agt_lresp_handle[1]   59.7     59.6   -0.0
u_stop2/agt_req_data[178]     60.0     59.9   -0.1
u_stop6/agt_lresp_handle[1]   61.0     61.0   -0.0
u_stop2/agt_lresp_handle[0]   61.4     61.3   -0.0
u_stop3/agt_lresp_handle[1]   61.8     61.9   +0.1
u_stop1/agt_lresp_handle[0]   61.8     61.8   -0.0
u_stop3/agt_req_data[133]     63.0     62.9   -0.0
u_stop5/agt_lresp_handle[1]   63.7     63.6   -0.1
=========================== ====== ======== ======

Top, hold at FF (ps):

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

The largest difference is 0.1 ps at both levels.
