set level $::env(LEVEL)
set build_dir $::env(BUILD_ROOT)/$level
source flow/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]

# LIBRARIES OF ONE CORNER
# The macros have a typical view only, which serves every corner.
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $corner $vt_tags] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
read_db $build_dir/cts/$top.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count an input's driving cell into every arc. The
# clock trees are built, so the views carry their latency.
set ::atu_views 1
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name ${top}_$view -cell_name $top $build_dir/views/${top}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
}
