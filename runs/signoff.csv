name,figure,value
ring_stop,bench_cresps_per_kcycle,2000
ring_stop,bench_snoops_per_kcycle,2000
ring_stop,bench_uncontended_latency_cycles,28
ring_stop,cell_area_um2,4640.77
ring_stop,core_area_um2,6552.25
ring_stop,die_area_um2,6929
ring_stop,excepted_endpoints,0
ring_stop,exceptions,4
ring_stop,hold_slack_ns,0.011438
ring_stop,period_ns,1
ring_stop,power_mw,12.1506
ring_stop,setup_slack_ns,0.020718
ring_stop,synth_cells,27131
ring_stop,timed_endpoints,22418
ring_stop,wire_length_um,216262
ring_stop_1.2,bench_cresps_per_kcycle,2000
ring_stop_1.2,bench_snoops_per_kcycle,2000
ring_stop_1.2,bench_uncontended_latency_cycles,28
ring_stop_1.2,cell_area_um2,4587.07
ring_stop_1.2,core_area_um2,6552.25
ring_stop_1.2,die_area_um2,6929
ring_stop_1.2,excepted_endpoints,0
ring_stop_1.2,exceptions,4
ring_stop_1.2,hold_slack_ns,0.010573
ring_stop_1.2,period_ns,1
ring_stop_1.2,power_mw,10.153
ring_stop_1.2,setup_slack_ns,0.021969
ring_stop_1.2,synth_cells,26737
ring_stop_1.2,timed_endpoints,22966
ring_stop_1.2,wire_length_um,213008
ring_stop_1.3,bench_cresps_per_kcycle,2000
ring_stop_1.3,bench_snoops_per_kcycle,2000
ring_stop_1.3,bench_uncontended_latency_cycles,28
ring_stop_1.3,cell_area_um2,4599.64
ring_stop_1.3,core_area_um2,6552.25
ring_stop_1.3,die_area_um2,6929
ring_stop_1.3,excepted_endpoints,0
ring_stop_1.3,exceptions,4
ring_stop_1.3,hold_slack_ns,0.010707
ring_stop_1.3,period_ns,1
ring_stop_1.3,power_mw,10.0007
ring_stop_1.3,setup_slack_ns,0.019764
ring_stop_1.3,synth_cells,26932
ring_stop_1.3,timed_endpoints,23166
ring_stop_1.3,wire_length_um,216736
snoop_ring,bench_cresps_per_kcycle,2000
snoop_ring,bench_snoops_per_kcycle,2000
snoop_ring,bench_uncontended_latency_cycles,28
snoop_ring,cell_area_um2,3081.51
snoop_ring,core_area_um2,68948.8
snoop_ring,die_area_um2,70321.9
snoop_ring,excepted_endpoints,718
snoop_ring,exceptions,14
snoop_ring,hold_slack_ns,0.010109
snoop_ring,max_delays_ns,11
snoop_ring,period_ns,1
snoop_ring,power_mw,105.255
snoop_ring,setup_slack_ns,0.052799
snoop_ring,synth_cells,12723
snoop_ring,timed_endpoints,27149
snoop_ring,wire_length_um,211382
snoop_ring_1.2,bench_cresps_per_kcycle,2000
snoop_ring_1.2,bench_snoops_per_kcycle,2000
snoop_ring_1.2,bench_uncontended_latency_cycles,28
snoop_ring_1.2,cell_area_um2,3081.28
snoop_ring_1.2,core_area_um2,68948.8
snoop_ring_1.2,die_area_um2,70321.9
snoop_ring_1.2,excepted_endpoints,718
snoop_ring_1.2,exceptions,14
snoop_ring_1.2,hold_slack_ns,0.001376
snoop_ring_1.2,max_delays_ns,11
snoop_ring_1.2,period_ns,1
snoop_ring_1.2,power_mw,89.231
snoop_ring_1.2,setup_slack_ns,0.033795
snoop_ring_1.2,synth_cells,12732
snoop_ring_1.2,timed_endpoints,27149
snoop_ring_1.2,wire_length_um,211434
snoop_ring_1.3,bench_cresps_per_kcycle,2000
snoop_ring_1.3,bench_snoops_per_kcycle,2000
snoop_ring_1.3,bench_uncontended_latency_cycles,28
snoop_ring_1.3,cell_area_um2,3129.23
snoop_ring_1.3,core_area_um2,68948.8
snoop_ring_1.3,die_area_um2,70321.9
snoop_ring_1.3,excepted_endpoints,718
snoop_ring_1.3,exceptions,14
snoop_ring_1.3,hold_slack_ns,0.010886
snoop_ring_1.3,max_delays_ns,11
snoop_ring_1.3,period_ns,1
snoop_ring_1.3,power_mw,88.3846
snoop_ring_1.3,setup_slack_ns,0.059374
snoop_ring_1.3,synth_cells,12879
snoop_ring_1.3,timed_endpoints,27189
snoop_ring_1.3,wire_length_um,212636
snoop_ring_1.4,bench_cresps_per_kcycle,2000
snoop_ring_1.4,bench_snoops_per_kcycle,2000
snoop_ring_1.4,bench_uncontended_latency_cycles,28
snoop_ring_1.4,cell_area_um2,3187.13
snoop_ring_1.4,core_area_um2,68948.8
snoop_ring_1.4,die_area_um2,70321.9
snoop_ring_1.4,excepted_endpoints,720
snoop_ring_1.4,exceptions,14
snoop_ring_1.4,hold_slack_ns,0.012308
snoop_ring_1.4,max_delays_ns,11
snoop_ring_1.4,period_ns,1
snoop_ring_1.4,power_mw,88.287
snoop_ring_1.4,setup_slack_ns,0.060895
snoop_ring_1.4,synth_cells,12772
snoop_ring_1.4,timed_endpoints,27189
snoop_ring_1.4,wire_length_um,216765
snoop_ring_eco,bench_cresps_per_kcycle,2000
snoop_ring_eco,bench_snoops_per_kcycle,2000
snoop_ring_eco,bench_uncontended_latency_cycles,28
snoop_ring_eco,cell_area_um2,3081.28
snoop_ring_eco,core_area_um2,68948.8
snoop_ring_eco,die_area_um2,70321.9
snoop_ring_eco,excepted_endpoints,718
snoop_ring_eco,exceptions,14
snoop_ring_eco,hold_slack_ns,0.010109
snoop_ring_eco,max_delays_ns,11
snoop_ring_eco,period_ns,1
snoop_ring_eco,power_mw,105.224
snoop_ring_eco,setup_slack_ns,0.052799
snoop_ring_eco,synth_cells,12732
snoop_ring_eco,timed_endpoints,27149
snoop_ring_eco,wire_length_um,211434
