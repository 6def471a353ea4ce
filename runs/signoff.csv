name,figure,value
zrop,bench_cycles,4404
zrop,bench_hit_latency_cycles,4
zrop,bench_hit_quads_per_cycle,1
zrop,cell_area_um2,5513.86
zrop,core_area_um2,13900.6
zrop,die_area_um2,14432.3
zrop,excepted_endpoints,892
zrop,exceptions,18
zrop,hold_slack_ns,0.010154
zrop,max_delays_ns,10.943
zrop,period_ns,0.943
zrop,power_mw,39.6043
zrop,setup_slack_ns,0.159421
zrop,synth_cells,32384
zrop,timed_endpoints,26100
zrop,wire_length_um,328731
zrop-1200,bench_cycles,4404
zrop-1200,bench_hit_latency_cycles,4
zrop-1200,bench_hit_quads_per_cycle,1
zrop-1200,cell_area_um2,5513.86
zrop-1200,core_area_um2,13900.6
zrop-1200,die_area_um2,14432.3
zrop-1200,energy_per_cycle_pj,36.4893
zrop-1200,excepted_endpoints,892
zrop-1200,exceptions,18
zrop-1200,hold_slack_ns,0.010154
zrop-1200,max_delays_ns,11.776
zrop-1200,period_ns,0.833
zrop-1200,power_mw,43.8047
zrop-1200,setup_slack_ns,0.049421
zrop-1200,synth_cells,32384
zrop-1200,timed_endpoints,26100
zrop-1200,wire_length_um,328731
zrop_writeback,bench_cycles,4404
zrop_writeback,bench_hit_latency_cycles,4
zrop_writeback,bench_hit_quads_per_cycle,1
zrop_writeback,cell_area_um2,5454.22
zrop_writeback,core_area_um2,13900.6
zrop_writeback,die_area_um2,14432.3
zrop_writeback,excepted_endpoints,804
zrop_writeback,exceptions,18
zrop_writeback,hold_slack_ns,0.012824
zrop_writeback,max_delays_ns,10.943
zrop_writeback,period_ns,0.943
zrop_writeback,power_mw,38.9953
zrop_writeback,setup_slack_ns,0.144325
zrop_writeback,synth_cells,31264
zrop_writeback,timed_endpoints,25736
zrop_writeback,wire_length_um,311269
zrop_writeback-1200,bench_cycles,4404
zrop_writeback-1200,bench_hit_latency_cycles,4
zrop_writeback-1200,bench_hit_quads_per_cycle,1
zrop_writeback-1200,cell_area_um2,5454.22
zrop_writeback-1200,core_area_um2,13900.6
zrop_writeback-1200,die_area_um2,14432.3
zrop_writeback-1200,energy_per_cycle_pj,35.9237
zrop_writeback-1200,excepted_endpoints,804
zrop_writeback-1200,exceptions,18
zrop_writeback-1200,hold_slack_ns,0.012824
zrop_writeback-1200,max_delays_ns,11.776
zrop_writeback-1200,period_ns,0.833
zrop_writeback-1200,power_mw,43.1257
zrop_writeback-1200,setup_slack_ns,0.034325
zrop_writeback-1200,synth_cells,31264
zrop_writeback-1200,timed_endpoints,25736
zrop_writeback-1200,wire_length_um,311269
