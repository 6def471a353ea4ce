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
