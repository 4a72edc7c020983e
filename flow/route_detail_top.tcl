# DETAILED ROUTE OF THE TOP, FIRST STAGE
# Run top_route_04's detailed route (one call, 14 threads) took 2 h 20 min to
# the end of its sixth pass (373 violations left), and from its ninth pass on
# 12 to 23 minutes a pass on one thread, since the last violations lie in few
# tiles; after fifteen passes and 4 h 50 min it still had 25, and it was
# stopped with nothing saved. This stage stops after the settings' last pass
# and writes its database, and the violations left, for the second
# stage (flow/route_clean_top.tcl), which routes on until the block is clean.
source flow/open.tcl
source flow/settings/${level}_backend.tcl
source flow/settings/${level}_route_detail.tcl
read_db $build_dir/route_global/$top.odb
file mkdir $build_dir/route_detail
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/route_detail/drc.rpt -verbose 1 -droute_end_iter $route_first_passes
write_db $build_dir/route_detail/$top.odb
