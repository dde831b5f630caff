name,figure,value
ring_stop,bench_cresps_per_kcycle,2000
ring_stop,bench_snoops_per_kcycle,2000
ring_stop,bench_uncontended_latency_cycles,28
ring_stop,cell_area_um2,4563.77
ring_stop,core_area_um2,6561.44
ring_stop,die_area_um2,6938.53
ring_stop,excepted_endpoints,0
ring_stop,exceptions,4
ring_stop,hold_slack_ns,0.004537
ring_stop,period_ns,1
ring_stop,power_mw,12.2029
ring_stop,setup_slack_ns,0.031836
ring_stop,synth_cells,27225
ring_stop,timed_endpoints,22418
ring_stop,wire_length_um,221559
snoop_ring,bench_cresps_per_kcycle,2000
snoop_ring,bench_snoops_per_kcycle,2000
snoop_ring,bench_uncontended_latency_cycles,28
snoop_ring,cell_area_um2,3010.89
snoop_ring,core_area_um2,69009.1
snoop_ring,die_area_um2,70383.1
snoop_ring,excepted_endpoints,718
snoop_ring,exceptions,14
snoop_ring,hold_slack_ns,0.011808
snoop_ring,max_delays_ns,11
snoop_ring,period_ns,1
snoop_ring,power_mw,104.864
snoop_ring,setup_slack_ns,0.041138
snoop_ring,synth_cells,12719
snoop_ring,timed_endpoints,27149
snoop_ring,wire_length_um,209977
