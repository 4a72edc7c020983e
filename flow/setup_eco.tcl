# SETUP ECO: HOLD BUFFERS OFF THE LAST SETUP MISSES
# The touch-up stage's hold repair can leave a buffer in series on a net that
# a setup-critical path shares. On run port_route_08 one such buffer (BUFx2,
# 49 ps at the slow corner) fed a clone buffer that drove six AXI write-data
# loads, and every setup miss at sign-off (seven endpoints from the
# axi_wready input, -8.2 ps) ran through it, while the worst hold slack
# through it was 61.9 ps at the fast corner; every cell on those paths was
# SLVT already, so the VT swap stage could do nothing more. Here each buffer
# that hold repair inserted (its name starts with "hold") on a path under the
# margin is taken out where that leaves the worst hold slack at its loads at
# the level's hold margin over both corners and raises their worst setup
# slack; otherwise it stays. Only the nets whose pins changed are routed
# again; every other wire stays. The routed result is judged by the final
# stage's extraction and by sign-off.
source flow/open.tcl
source flow/settings/${level}_backend.tcl
source flow/settings/${level}_setup_eco.tcl
source flow/eco_procs.tcl
source flow/drt_retry.tcl
source flow/routed_procs.tcl
open_routed vt_swap
file mkdir $build_dir/setup_eco

# The extraction comes from a session of its own (flow/setup_eco_extract.tcl).
read_spef_and_report $build_dir/setup_eco/routed.spef "setup eco: before"

set block [ord::get_db_block]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Buffers that hold repair inserted, on setup paths under the margin
set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $setup_eco_margin -sort_by_slack]
set candidates {}
foreach entry [path_instances $path_ends] {
  if {[string match hold* [lindex $entry 0]]} {
    lappend candidates [lindex $entry 0]
  }
}
puts [format "setup eco: %d paths under %.1f ps, %d hold buffers on them" \
  [llength $path_ends] $setup_eco_margin [llength $candidates]]

# The worst setup and hold slacks (ps) over a list of pins
proc worst_slacks {pins} {
  set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
  return [list $setup $hold]
}

set removed 0
set touched [dict create]
foreach name $candidates {
  set db_inst [$block findInst $name]
  set in_iterm [$db_inst findITerm A]
  set out_iterm [$db_inst findITerm Y]
  if {$in_iterm eq "NULL" || $out_iterm eq "NULL" || [llength [$db_inst getITerms]] > 4} {
    puts "setup eco: $name is not a one-input buffer, kept"
    continue
  }
  set in_net [$in_iterm getNet]
  set out_net [$out_iterm getNet]
  if {[llength [$out_net getBTerms]] > 0} {
    puts "setup eco: $name drives a port, kept"
    continue
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $out_iterm} {
      lappend loads $iterm
    }
  }
  set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [worst_slacks $load_pins] setup_before hold_before
  # Out: the loads move to the buffer's input net
  $in_iterm disconnect
  $out_iterm disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  lassign [worst_slacks $load_pins] setup_after hold_after
  if {$setup_after > $setup_before + 0.1 && $hold_after >= $hold_margin} {
    set master [[$db_inst getMaster] getName]
    odb::dbInst_destroy $db_inst
    odb::dbNet_destroy $out_net
    dict set touched [$in_net getName] $in_net
    incr removed
    puts [format "setup eco: %s (%s) out, setup at its loads %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $name $master $setup_before $setup_after $hold_before $hold_after]
  } else {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    $in_iterm connect $in_net
    $out_iterm connect $out_net
    puts [format "setup eco: %s kept, setup at its loads %.1f to %.1f ps, hold %.1f to %.1f ps" \
      $name $setup_before $setup_after $hold_before $hold_after]
  }
}
puts "setup eco: $removed hold buffers taken out"

# The nets that gained loads lose their wires and get new guides; the rest
# keep theirs.
dict for {net_name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "setup eco: [dict size $touched] nets routed again"
# The clock trees' non-default rules come off every net (drop_non_default_rules),
# as in the top's route_clean stage, so that the router judges the kept wires
# by the technology's own rules, which are those that sign-off checks: with
# them on, a trial of this stage on run port_route_08 kept 446 M1 and M2
# spacings between rails and clock nets through two passes of ten minutes each.
puts "setup eco: non-default rules taken off [drop_non_default_rules $block] nets"
global_route -end_incremental -congestion_report_file $build_dir/setup_eco/congestion.rpt
detailed_route_retry $build_dir/setup_eco/setup_eco.log $setup_eco_route_calls -output_drc $build_dir/setup_eco/drc.rpt -verbose 1
write_db $build_dir/setup_eco/$top.odb

extract_and_report $build_dir/setup_eco/after.spef "setup eco: after"
