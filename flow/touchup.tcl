# TOUCH-UP: THE LAST VIOLATIONS, BY ECO ON THE ROUTED DATABASE
# The repair stage routes every net again, and the new wires moved the slack:
# run port_route_05 read +10.3 ps of setup after its repairs, +2.6 ps on the
# final extraction and -1.2 ps at sign-off (one AXI input path), and nine
# register clock pins went over sign-off's 60 ps of slew at the typical
# corner. This stage works on the repair stage's routed database with its own
# extraction, mends what is left within the margins below, and routes again
# only the nets whose pins moved or changed; every other wire stays.
# TOUCHUP_INPUT names the stage whose routed database it reads: the repair
# stage's by default, the detailed route's at a level without one.
source flow/open.tcl
set touchup_input [expr {[info exists ::env(TOUCHUP_INPUT)] ? $::env(TOUCHUP_INPUT) : "eco"}]
source flow/settings/${level}_backend.tcl
source flow/settings/${level}_touchup.tcl
source flow/clock_branches.tcl
source flow/eco_procs.tcl
open_routed $touchup_input
file mkdir $build_dir/touchup

# The extraction comes from a session of its own (flow/touchup_extract.tcl):
# extract_parasitics drops the router's patches from the database, and with
# them gone the router found 940,838 violations on the kept wires.
read_spef_and_report $build_dir/touchup/routed.spef "touchup: before"

set block [ord::get_db_block]
set before [instances_as_placed $block]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# CLOCK LEAVES over the touch-up's slew bar (slow corner) are split: a second
# buffer of the strongest kind, on the same parent net and so at the same
# depth, takes part of the loads. On run port_route_05 the one such leaf drove
# 20 registers and two register-file macros' clock pins up to 38 um below
# them, and its buffer's own output slew (85 ps) was most of the registers'
# 90 ps; moving that buffer to the loads' middle (a trial) lengthened its
# input wire and made the registers' slew worse (74.5 ps at the typical
# corner at sign-off, against 64.8).
proc split_leaf {block net loads cell} {
  set macros {}
  set others {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      lappend others $iterm
    }
  }
  # Macros' clock pins go to the new buffer; without macros, the half of the
  # loads farther from the buffer along the wider side of their box
  if {[llength $macros] > 0 && [llength $others] > 0} {
    set moved $macros
  } else {
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set xs_sorted [lsort -integer $xs]
    set ys_sorted [lsort -integer $ys]
    set axis [expr {([lindex $xs_sorted end] - [lindex $xs_sorted 0]) >= ([lindex $ys_sorted end] - [lindex $ys_sorted 0]) ? 0 : 1}]
    set values [expr {$axis == 0 ? $xs : $ys}]
    set cut [median $values]
    lassign [[[$net getFirstOutput] getInst] getLocation] bx by
    set upper [expr {($axis == 0 ? $bx : $by) < $cut}]
    set moved {}
    foreach iterm $loads value $values {
      if {($upper && $value >= $cut) || (!$upper && $value < $cut)} {
        lappend moved $iterm
      }
    }
  }
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set name [$driver getName]_split
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set new_net [odb::dbNet_create $block [$net getName]_split]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $new_net
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
    lassign [pin_centre $iterm] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  $buffer setLocation [expr {round($x_sum / [llength $moved])}] [expr {round($y_sum / [llength $moved])}]
  $buffer setPlacementStatus PLACED
  return [list $net $new_net $parent [llength $moved]]
}

set leaf_cell [lindex $clock_buffers end]
set leaf_splits 0
set split_nets {}
dict for {tree nets} [leaf_nets_by_tree $block] {
  foreach net $nets {
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal] && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend loads $iterm
      }
    }
    if {$worst <= $touchup_clock_slew || [llength $loads] < 2} {
      continue
    }
    set split [split_leaf $block $net $loads $leaf_cell]
    lappend split_nets {*}[lrange $split 0 2]
    incr leaf_splits
    puts [format "touchup: clock leaf %s, %d loads, %.1f ps: %d loads to a second buffer" \
      [$net getName] [llength $loads] $worst [lindex $split 3]]
  }
}
puts "touchup: $leaf_splits clock leaves split"
global_connect

# SETUP AND HOLD within the touch-up's margins; slews and capacitance as before
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $touchup_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Only new, resized and moved cells are legalized
legalize_changed $block $before

# Nets with a pin on a new, resized or moved cell lose their wires and get
# new guides. With touchup_route_all set, every other net loses its wires as
# well and keeps its guides; else the router keeps them.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same 0
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
  }
  if {!$same} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# A cell that moves or grows can take the access to its neighbours' pins, and
# the router then stops (DRT-1231). Nets of cells within touchup_neighbour_um
# of a changed one are routed again too; at 0 none are, and the router's
# retries below meet such stops one pin at a time.
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed_boxes [$inst getBBox]
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend changed_boxes [$inst getBBox]
  }
}
set near [expr {round($touchup_neighbour_um * [$block getDbUnitsPerMicron])}]
# Cells are binned by their boxes on a 10 um grid once, so that each changed
# cell looks only at the bins that it reaches (the top has some 230,000 cells).
# Macros and partitions are left out: their pins stand on their edges with
# access of their own, and a partition's nets would all be routed again for
# one changed cell beside it.
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || $touchup_neighbour_um <= 0} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
}
set neighbours 0
foreach box $changed_boxes {
  set x0 [expr {[$box xMin] - $near}]
  set y0 [expr {[$box yMin] - $near}]
  set x1 [expr {[$box xMax] + $near}]
  set y1 [expr {[$box yMax] + $near}]
  set seen [dict create]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach inst [dict get $bins "$bx,$by"] {
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
puts "touchup: [llength $changed_boxes] cells changed, $neighbours nets of their neighbours"
# A split leaf's own net lost loads, so its wires go too
foreach net $split_nets {
  dict set touched [$net getName] $net
}
if {$touchup_route_all} {
  set touched [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "touchup: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/touchup/congestion.rpt
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that was not touched (run port_route_05); drt_retry.tcl routes that
# net again and calls the router again, up to touchup_route_calls calls in all.
source flow/drt_retry.tcl
detailed_route_retry $build_dir/touchup/touchup.log $touchup_route_calls -output_drc $build_dir/touchup/drc.rpt -verbose 1
write_db $build_dir/touchup/$top.odb

extract_and_report $build_dir/touchup/after.spef "touchup: after"
source flow/clock_slew.tcl
report_clock_slew $build_dir/touchup/clock_slew.rpt
