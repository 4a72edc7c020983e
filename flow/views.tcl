set level $::env(LEVEL)
set build_dir $::env(BUILD_ROOT)/$level
source flow/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
# The view's name is kept under a name of its own: the top's flow SDC, which
# timing.tcl reads below, runs a loop over "view" to read the partition's
# clock latency, and with the plain name every corner's view of the top was
# written as the fast one (found on run top_route_06).
set view_name [dict get {SS slow TT typical FF fast} $corner]

# LIBRARIES OF ONE CORNER
# The macros have a typical view only, which serves every corner.
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $corner $vt_tags] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
foreach block $black_boxes {
  read_liberty $::env(BUILD_ROOT)/$block/views/${block}_$view_name.lib
}
# The top can start early on views of an earlier stage (VIEW_STAGE), whose
# clock latency is only estimated.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $build_dir/$stage/$top.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model would count an input's driving cell into every arc. The
# views carry the routed trees' latency and the extracted parasitics.
set ::atu_views 1
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $build_dir/final/$top.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -library_name ${top}_$view_name -cell_name $top $build_dir/views/${top}_$view_name.lib

# CLOCK LATENCY INSIDE THE PARTITION
# The link ports' budgets count from the mean clock arrival at the link
# registers, which a view hides inside its arcs. The partition writes that
# mean for each link clock and corner, so that the level above can count the
# same budgets from the same point in its own flow, and the mean fclk and sclk
# arrivals, to which the top balances its spines to the partitions' pins.
if {$level eq "atu_port"} {
  set out [open $build_dir/views/${top}_latency_$view_name.tcl w]
  puts $out "# Written by flow/views.tcl: mean clock arrival (ps) at the registers of each clock, $view_name corner"
  foreach clock {lclk5 lclk4 fclk sclk} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0.0} {
      error "no mean clock arrival for $clock"
    }
    puts $out [format "set ::atu_port_latency(%s,%s) %.1f" $view_name $clock $mean]
  }
  close $out
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
}
