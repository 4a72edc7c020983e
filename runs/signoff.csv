name,figure,value
atu_port,bench_link_beats_pct,99
atu_port,bench_read512_cycles,34
atu_port,bench_write_round_trip_beats_pct,100
atu_port,cell_area_um2,7597.97
atu_port,core_area_um2,16071
atu_port,die_area_um2,16502.8
atu_port,excepted_endpoints,1208
atu_port,exceptions,26
atu_port,hold_slack_ns,0.01118
atu_port,max_delays_ns,5.9
atu_port,period_ns,1
atu_port,power_mw,63.4286
atu_port,setup_slack_ns,0.011084
atu_port,synth_cells,38677
atu_port,timed_endpoints,61902
atu_port,wire_length_um,362638
