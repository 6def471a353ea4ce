name,figure,value
zrop,bench_cycles,4404
zrop,bench_hit_latency_cycles,4
zrop,bench_hit_quads_per_cycle,1
zrop,cell_area_um2,5374.07
zrop,core_area_um2,13900.6
zrop,die_area_um2,14432.3
zrop,excepted_endpoints,804
zrop,exceptions,18
zrop,hold_slack_ns,0.005349
zrop,max_delays_ns,10.943
zrop,period_ns,0.943
zrop,power_mw,65.2262
zrop,setup_slack_ns,0.031514
zrop,synth_cells,31916
zrop,timed_endpoints,25404
zrop,wire_length_um,308389
