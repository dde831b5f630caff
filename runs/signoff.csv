name,figure,value
ring_stop,bench_cresps_per_kcycle,2000
ring_stop,bench_snoops_per_kcycle,2000
ring_stop,bench_uncontended_latency_cycles,28
ring_stop,cell_area_um2,4438.49
ring_stop,core_area_um2,6349.36
ring_stop,die_area_um2,6720.74
ring_stop,excepted_endpoints,0
ring_stop,exceptions,4
ring_stop,hold_slack_ns,0.004807
ring_stop,period_ns,1
ring_stop,power_mw,11.8891
ring_stop,setup_slack_ns,0.029918
ring_stop,synth_cells,26388
ring_stop,timed_endpoints,21734
ring_stop,wire_length_um,206878
