source flow/open.tcl
source flow/settings/${level}_backend.tcl
source flow/clock_branches.tcl
source flow/eco_procs.tcl
open_routed route_detail
file mkdir $build_dir/eco

# ROUTED PARASITICS
# Repairs are judged on the extraction of the routed layout, as sign-off's are,
# read once for each corner. Nets that the repairs make or change have no
# parasitics until they are routed again (placement estimates on top of the
# extraction stop repair_design with EST-0104).
extract_and_report $build_dir/eco/routed.spef "eco: before the repairs"
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3 > $build_dir/eco/electrical_before.rpt

# INCREMENTAL GLOBAL ROUTE
# The global route starts from the guides that the routed database keeps, so
# that only the nets that the repairs touch get new guides.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Instances as routed, to find what the repairs touch
set block [ord::get_db_block]
set before [instances_as_placed $block]

# CLOCK LEAVES
# A leaf of the tree whose register pins see a slow edge is mended in two
# steps. Registers that the tree builder clustered far from the rest of the
# leaf move to the nearest leaf of the same tree, and the leaf's buffer then
# moves to the middle of the loads that stay, as the strongest clock buffer.
# The slew bar is sign-off's at the typical corner, scaled to the slow corner
# loaded here.
set leaf_cell [lindex $clock_buffers end]
set reach [expr {round($clock_sink_reach * [$block getDbUnitsPerMicron])}]
set sink_moves 0
set leaf_moves 0
dict for {tree nets} [leaf_nets_by_tree $block] {
  foreach net $nets {
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal] && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $eco_clock_slew} {
      continue
    }
    lassign [move_far_sinks $block $net $nets $reach] changed kept
    incr sink_moves [expr {[llength $changed] / 2}]
    centre_leaf_buffer $net $kept $leaf_cell
    incr leaf_moves
    puts [format "eco: clock leaf %s, %d loads, %.1f ps, buffer to the loads' middle" [$net getName] [llength $kept] $worst]
  }
}
puts "eco: $sink_moves clock sinks moved, $leaf_moves clock leaves moved"

# REPAIRS
# Slew and capacitance first, then setup at the slow corner and hold at both,
# with the margins of the stages before.
# Cells that stay as they are keep their place while the new and resized
# ones are legalized.
repair_design -slew_margin $eco_slew_margin
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin
}
legalize_changed $block $before

puts "eco: after the repairs, on the extraction and the estimates of new nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTE AGAIN
# The touched nets get new guides beside the kept ones. The detailed router
# then routes every net again on those guides, so untouched nets keep their
# global topology. Keeping the routed wires instead left the router with
# 566,718 violations at half of its first pass (run port_route_03, twice).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco/congestion.rpt
detailed_route -output_drc $build_dir/eco/drc.rpt -verbose 1
write_db $build_dir/eco/$top.odb
