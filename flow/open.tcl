set level $::env(LEVEL)
set build_dir $::env(BUILD_ROOT)/$level
source flow/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(NUM_THREADS)

# SLOW CORNER LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs SS $vt_tags] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
foreach block $black_boxes {
  read_liberty $::env(BUILD_ROOT)/$block/views/${block}_slow.lib
}
