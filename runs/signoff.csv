name,figure,value
ring_stop,bench_cresps_per_kcycle,2001
ring_stop,bench_snoops_per_kcycle,2001
ring_stop,bench_uncontended_latency_cycles,28
ring_stop,cell_area_um2,4415.22
ring_stop,core_area_um2,6349.36
ring_stop,die_area_um2,6720.74
ring_stop,excepted_endpoints,0
ring_stop,exceptions,4
ring_stop,hold_slack_ns,0.005042
ring_stop,period_ns,1
ring_stop,power_mw,11.8985
ring_stop,setup_slack_ns,0.028986
ring_stop,synth_cells,26388
ring_stop,timed_endpoints,21734
ring_stop,wire_length_um,206233
