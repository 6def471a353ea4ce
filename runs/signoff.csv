name,figure,value
zrop,bench_cycles,4404
zrop,bench_hit_latency_cycles,4
zrop,bench_hit_quads_per_cycle,1
zrop,cell_area_um2,5416.91
zrop,core_area_um2,13900.6
zrop,die_area_um2,14432.3
zrop,excepted_endpoints,804
zrop,exceptions,18
zrop,hold_slack_ns,0.010576
zrop,max_delays_ns,10.943
zrop,period_ns,0.943
zrop,power_mw,65.4617
zrop,setup_slack_ns,0.024154
zrop,synth_cells,32207
zrop,timed_endpoints,25400
zrop,wire_length_um,314538
zrop_discard,bench_cycles,4404
zrop_discard,bench_hit_latency_cycles,4
zrop_discard,bench_hit_quads_per_cycle,1
zrop_discard,cell_area_um2,5422.16
zrop_discard,core_area_um2,13900.6
zrop_discard,die_area_um2,14432.3
zrop_discard,excepted_endpoints,804
zrop_discard,exceptions,18
zrop_discard,hold_slack_ns,0.010577
zrop_discard,max_delays_ns,10.943
zrop_discard,period_ns,0.943
zrop_discard,power_mw,65.4661
zrop_discard,setup_slack_ns,0.024158
zrop_discard,synth_cells,31916
zrop_discard,timed_endpoints,25404
zrop_discard,wire_length_um,314767
