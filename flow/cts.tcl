source flow/open.tcl
read_db $build_dir/place/$top.odb
source flow/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# CONSTRAINTS WITH THE TREES
# With the trees built, at_mean_arrival measures each clock's mean register
# arrival, which the port budgets count from.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# LEGALIZATION
detailed_placement
check_placement

write_db $build_dir/cts/$top.odb
