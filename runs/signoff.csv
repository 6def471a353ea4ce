name,figure,value
zrop,bench_cycles,4404
zrop,bench_hit_latency_cycles,4
zrop,bench_hit_quads_per_cycle,1
zrop,cell_area_um2,5485.58
zrop,core_area_um2,13900.6
zrop,die_area_um2,14432.3
zrop,excepted_endpoints,804
zrop,exceptions,18
zrop,hold_slack_ns,0.012692
zrop,max_delays_ns,10.943
zrop,period_ns,0.943
zrop,power_mw,39.1951
zrop,setup_slack_ns,0.030027
zrop,synth_cells,32072
zrop,timed_endpoints,25564
zrop,wire_length_um,312036
