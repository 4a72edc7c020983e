# VT SWAP: THE LAST SETUP MISSES, WITH EVERY WIRE KEPT
# The touch-up stage repairs setup on its own extraction and then routes every
# net again, and the new wires move the slack once more: on run port_route_07
# it mended setup to +15.0 ps before routing, and the final extraction read
# -11.8 ps after it, on seven AXI input paths. The kit's three threshold
# voltages of a cell share one footprint and every pin shape (their LEF
# differs only in the implant layers), so a cell on such a path can take a
# quicker threshold voltage on the routed database with no wire moved and no
# routing. Each cell on a path under the margin, in path order, takes the next
# quicker threshold voltage where that raises the worst setup slack through its
# output and keeps the worst hold slack through it at the bar over both
# corners; otherwise it goes back. A flip-flop on such a path (its quicker
# threshold voltage has a shorter setup time and clock-to-output) is judged at
# its data input and its output together: the worse setup slack of the two
# must rise and both hold slacks stay at the bar. Latches, clock gates and the
# cells of the clock trees stay. On run port_route_07 sign-off's extraction
# read -0.06 ps on one AXI input path whose gates were all SLVT already, with
# 29.9 ps of the capture flop's setup time in it. Fill is placed afterwards by the
# final stage, from the new cells' own flavours.
source flow/open.tcl
source flow/settings/${level}_backend.tcl
source flow/settings/${level}_vt_swap.tcl
source flow/eco_procs.tcl
source flow/routed_procs.tcl
set vt_swap_input [expr {[info exists ::env(VT_SWAP_INPUT)] ? $::env(VT_SWAP_INPUT) : "touchup"}]
open_routed $vt_swap_input

# The extraction comes from a session of its own (flow/vt_swap_extract.tcl).
read_spef_and_report $build_dir/vt_swap/routed.spef "vt swap: before"

set block [ord::get_db_block]
proc vt_counts {block} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}
lassign [vt_counts $block] cell_count slvt_count

set swapped 0
set tried 0
for {set pass 0} {$pass < $vt_swap_passes} {incr pass} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $vt_swap_setup_margin -sort_by_slack]
  if {[llength $path_ends] == 0} {
    break
  }
  set cells {}
  foreach entry [path_instances $path_ends] {
    lassign $entry name inst
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq ""} {
      continue
    }
    set clock_cell 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      lappend cells $name
    }
  }
  set pass_swaps 0
  foreach name $cells {
    set inst [get_cells $name]
    set original [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $original -> base vt]} {
      continue
    }
    if {[regexp {^(DHL|DLL|ICG|ASYNC)} $base]} {
      continue
    }
    set flop [regexp {^(DFF|SDF)} $base]
    set rank [lsearch -exact $vt_swap_order $vt]
    if {$rank < 0 || $rank == [llength $vt_swap_order] - 1} {
      continue
    }
    set quicker [lindex $vt_swap_order [expr {$rank + 1}]]
    if {$quicker eq "SL" && 100.0 * ($slvt_count + 1) / $cell_count > $vt_swap_slvt_pct} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$quicker] 0]
    if {$lib_cell eq ""} {
      continue
    }
    set outs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $outs] != 1} {
      continue
    }
    set judged $outs
    if {$flop} {
      set data [get_pins -quiet -of_objects $inst -filter "lib_pin_name == D"]
      if {[llength $data] != 1} {
        continue
      }
      lappend judged $data
    }
    set setup_before [tcl::mathfunc::min {*}[lmap pin $judged {get_property $pin slack_max}]]
    incr tried
    replace_cell $inst $lib_cell
    set setup_after [tcl::mathfunc::min {*}[lmap pin $judged {get_property $pin slack_max}]]
    set hold_after [tcl::mathfunc::min {*}[lmap pin $judged {get_property $pin slack_min}]]
    if {$setup_after > $setup_before + 0.1 && $hold_after >= $vt_swap_hold_bar} {
      incr pass_swaps
      if {$quicker eq "SL"} {
        incr slvt_count
      }
      puts [format "vt swap: %s %s to %s, setup through it %.1f to %.1f ps, hold %.1f ps" \
        $name $original [get_property $lib_cell name] $setup_before $setup_after $hold_after]
    } else {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
    }
  }
  incr swapped $pass_swaps
  puts [format "vt swap pass %d: %d paths under %.1f ps, %d cells on them, %d swapped" \
    $pass [llength $path_ends] $vt_swap_setup_margin [llength $cells] $pass_swaps]
  if {$pass_swaps == 0} {
    break
  }
}
puts [format "vt swap: %d of %d tries kept; SLVT %d of %d cells" $swapped $tried $slvt_count $cell_count]

# The cell's swappable flavour: {base vt flop} or an empty list for a cell
# that stays (no ASAP7 name, a latch, a clock gate, a clock tree cell, more
# than one output)
proc vt_swap_cell {name} {
  set inst [get_cells $name]
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [get_property $inst ref_name] -> base vt]} {
    return {}
  }
  if {[regexp {^(DHL|DLL|ICG|ASYNC)} $base]} {
    return {}
  }
  set db_inst [sta::sta_to_db_inst $inst]
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return {}
    }
  }
  if {[llength [get_pins -of_objects $inst -filter "direction == output"]] != 1} {
    return {}
  }
  return [list $base $vt [regexp {^(DFF|SDF)} $base]]
}

# The pins at which a swap is judged: the output, and for a flip-flop each
# data input (every input but the clock)
proc vt_swap_judged {name} {
  set inst [get_cells $name]
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc vt_swap_worst {pins property} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin $property}]]
}

# The cell's flavour one step along vt_swap_order (1 quicker, -1 slower), as
# {base vt next_vt lib_cell}, or an empty list where there is none
proc vt_swap_neighbour {name step} {
  global vt_swap_order
  set flavour [vt_swap_cell $name]
  if {$flavour eq ""} {
    return {}
  }
  lassign $flavour base vt flop
  set rank [lsearch -exact $vt_swap_order $vt]
  set next [expr {$rank + $step}]
  if {$rank < 0 || $next < 0 || $next >= [llength $vt_swap_order]} {
    return {}
  }
  set next_vt [lindex $vt_swap_order $next]
  set lib_cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$next_vt] 0]
  if {$lib_cell eq ""} {
    return {}
  }
  return [list $base $vt $next_vt $lib_cell]
}

# The output's slew and the worst setup and hold slacks at the judged pins
proc vt_swap_figures {name} {
  set out [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set judged [vt_swap_judged $name]
  return [list [get_property $out slew_max] [vt_swap_worst $judged slack_max] [vt_swap_worst $judged slack_min]]
}

# The cell takes lib_cell; returns the figures before and after, six numbers
proc vt_swap_trial {name lib_cell} {
  set before [vt_swap_figures $name]
  replace_cell [get_cells $name] $lib_cell
  return [concat $before [vt_swap_figures $name]]
}

# A trial swap stands (its line printed) or goes back to the cell's own flavour;
# returns whether it stands
proc vt_swap_settle {kept name base vt line} {
  if {$kept} {
    puts $line
  } else {
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_$vt] 0]
  }
  return $kept
}

# Pins over Liberty's slew limit, read from the violators' report
proc vt_swap_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The instance that drives a pin's net, by name, or an empty string
proc vt_swap_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  if {[get_property $pin direction] eq "output"} {
    return [get_full_name [$pin instance]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [$driver instance]]
  }
  return ""
}

# SLEW: drivers of pins over the limit, one step quicker a pass
set slew_swapped 0
if {[info exists vt_swap_slew_passes]} {
  for {set pass 0} {$pass < $vt_swap_slew_passes} {incr pass} {
    set drivers {}
    set slew_pins [vt_swap_slew_pins]
    foreach pin_name $slew_pins {
      set driver [vt_swap_driver $pin_name]
      if {$driver ne "" && [lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
      }
    }
    set pass_swaps 0
    foreach name $drivers {
      set neighbour [vt_swap_neighbour $name 1]
      if {$neighbour eq ""} {
        continue
      }
      lassign $neighbour base vt quicker lib_cell
      if {$quicker eq "SL" && 100.0 * ($slvt_count + 1) / $cell_count > $vt_swap_slvt_pct} {
        continue
      }
      incr tried
      lassign [vt_swap_trial $name $lib_cell] slew_before setup_before hold_before slew_after setup_after hold_after
      set kept [expr {$slew_after < $slew_before - 0.1 && $hold_after >= $vt_swap_hold_bar
        && ($setup_after >= $vt_swap_setup_margin || $setup_after >= $setup_before)}]
      if {[vt_swap_settle $kept $name $base $vt [format \
          "vt swap (slew): %s %s_ASAP7_75t_%s to %s, output slew %.1f to %.1f ps, hold %.1f ps" \
          $name $base $vt [get_property $lib_cell name] $slew_before $slew_after $hold_after]]} {
        incr pass_swaps
        if {$quicker eq "SL"} {
          incr slvt_count
        }
      }
    }
    incr slew_swapped $pass_swaps
    puts [format "vt swap slew pass %d: %d pins over the limit, %d drivers, %d swapped" \
      $pass [llength $slew_pins] [llength $drivers] $pass_swaps]
    if {$pass_swaps == 0} {
      break
    }
  }
}

# HOLD: cells on hold paths under the target, one step slower a pass
set hold_swapped 0
if {[info exists vt_swap_hold_passes]} {
  for {set pass 0} {$pass < $vt_swap_hold_passes} {incr pass} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $vt_swap_hold_target -sort_by_slack]
    if {[llength $path_ends] == 0} {
      break
    }
    set pass_swaps 0
    set names [lmap entry [path_instances $path_ends] {lindex $entry 0}]
    foreach name $names {
      set neighbour [vt_swap_neighbour $name -1]
      if {$neighbour eq ""} {
        continue
      }
      lassign $neighbour base vt slower lib_cell
      incr tried
      lassign [vt_swap_trial $name $lib_cell] slew_before setup_before hold_before slew_after setup_after hold_after
      set kept [expr {$hold_after > $hold_before + 0.1 && $slew_after <= $vt_swap_slew_limit
        && ($setup_after >= $vt_swap_setup_margin || $setup_after >= $setup_before)}]
      if {[vt_swap_settle $kept $name $base $vt [format \
          "vt swap (hold): %s %s_ASAP7_75t_%s to %s, hold through it %.1f to %.1f ps, setup %.1f ps" \
          $name $base $vt [get_property $lib_cell name] $hold_before $hold_after $setup_after]]} {
        incr pass_swaps
        if {$vt eq "SL"} {
          incr slvt_count -1
        }
      }
    }
    incr hold_swapped $pass_swaps
    puts [format "vt swap hold pass %d: %d paths under %.1f ps, %d cells on them, %d swapped" \
      $pass [llength $path_ends] $vt_swap_hold_target [llength $names] $pass_swaps]
    if {$pass_swaps == 0} {
      break
    }
  }
}
if {[info exists vt_swap_slew_passes] || [info exists vt_swap_hold_passes]} {
  puts [format "vt swap: %d slew and %d hold swaps kept; SLVT %d of %d cells" \
    $slew_swapped $hold_swapped $slvt_count $cell_count]
}
# No figures after the swaps from this session: on run port_route_07 it read
# -604.4 ps of setup after the 24 swaps, where a new session on the written
# database with the same extraction, making the same 24 swaps one by one,
# read +3.0 ps after each from the third on, as the final stage's own
# extraction did. The cause was not found; the final stage's report stands
# for the figures after this stage.
write_db $build_dir/vt_swap/$top.odb
