name,figure,value
atu_port,bench_link_beats_pct,99
atu_port,bench_read512_cycles,34
atu_port,cell_area_um2,6924.95
atu_port,core_area_um2,16071
atu_port,die_area_um2,16502.8
atu_port,excepted_endpoints,1208
atu_port,exceptions,26
atu_port,hold_slack_ns,0.012252
atu_port,max_delays_ns,5.9
atu_port,period_ns,1
atu_port,power_mw,61.7357
atu_port,setup_slack_ns,0.007784
atu_port,synth_cells,35175
atu_port,timed_endpoints,56514
atu_port,wire_length_um,329996
