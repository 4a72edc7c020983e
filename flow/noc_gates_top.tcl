# NOC INPUT GATES AT THEIR REGISTERS
# Third session of the top's placement stage. A clock gate whose enable comes
# from a NoC input through gates alone is timed against its own clock pin,
# which the tree puts well ahead of the registers' mean arrival, from which
# the input's half-period budget counts. With ideal clocks the placer left
# those gates beside the logic that reads the hold lines: on run
# top_place_14, u_noc1.g_rin's gate stood 60 um west of its registers and was
# clocked 255 ps ahead of the mean, and u_noc0.g_rin's enable went 130 um west
# from the NoC pins to its last gate and 58 um back east to the clock gate.
# Each such gate moves to the middle of its registers, so that its own tree
# is short, with the logic gate that drives its enable. Where that gate has
# other loads, a copy of it goes there instead, fed from ahead of the repair
# buffers on its inputs. Repair buffers left without loads come out, and the
# stage's repair buffers the new nets.
source flow/open.tcl
read_db $build_dir/place/$top.odb
source flow/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL|ASYNC)} [$master getName]]}]
}

proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A buffer that repair put on a net, which the gate's copy may skip: neither a
# port's input buffer nor a hold cell
proc repair_buffer {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match input* [$inst getName]]} {
    return 0
  }
  return [expr {[[[$inst findITerm A] getNet] getFirstOutput] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Does a NoC input reach the net through gates alone?
proc from_noc_input {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match noc* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || [sequential [$driver getInst]]} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_noc_input [$iterm getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Input loads of a net
proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Buffers left driving nothing, from the net back
proc remove_unloaded {net} {
  set removed 0
  while {[llength [loads $net]] == 0 && [$net getFirstOutput] ne "NULL" && [buffer [[$net getFirstOutput] getInst]]} {
    set buffer [[$net getFirstOutput] getInst]
    set ahead [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $ahead
  }
  return $removed
}

set moved 0
set copies 0
set unbuffered 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [$gate findITerm ENA]
  if {[$enable getNet] eq "NULL" || ![from_noc_input [$enable getNet] 8]} {
    continue
  }

  # middle of the registers
  set x_sum 0.0
  set y_sum 0.0
  set sinks [loads [[$gate findITerm GCLK] getNet]]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x [expr {int($x_sum / [llength $sinks])}]
  set y [expr {int($y_sum / [llength $sinks])}]
  lassign [$gate getLocation] x_old y_old

  # the enable's last logic gate, behind any repair buffers
  set driver [[[$enable getNet] getFirstOutput] getInst]
  set exclusive [expr {[llength [loads [$enable getNet]]] == 1}]
  while {[repair_buffer $driver]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set exclusive [expr {$exclusive && [llength [loads [output_net $driver]]] == 1}]
  }

  # the gate itself when it drives the enable alone, else a copy of it, fed
  # from ahead of the repair buffers on its inputs; a port's input buffer stays
  if {[string match input* [$driver getName]]} {
    set driver ""
  } elseif {$exclusive} {
    set old_net [$enable getNet]
    $enable disconnect
    $enable connect [output_net $driver]
    set unbuffered [expr {$unbuffered + [remove_unloaded $old_net]}]
  } else {
    set copy [odb::dbInst_create $block [$driver getMaster] noc_enable_copy_$copies]
    set copy_net [odb::dbNet_create $block noc_enable_copy_${copies}_net]
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        while {[$input getFirstOutput] ne "NULL" && [repair_buffer [[$input getFirstOutput] getInst]]} {
          set input [[[[$input getFirstOutput] getInst] findITerm A] getNet]
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      }
    }
    set old_net [$enable getNet]
    $enable disconnect
    $enable connect $copy_net
    set unbuffered [expr {$unbuffered + [remove_unloaded $old_net]}]
    set driver $copy
    incr copies
  }
  if {$driver ne ""} {
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  $gate setLocation $x $y
  incr moved
  puts [format "noc gate %s: %d registers, moved from (%.1f, %.1f) to (%.1f, %.1f) um, enable from %s" \
    [$gate getName] [llength $sinks] [expr {$x_old / 1000.0}] [expr {$y_old / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$driver eq "" ? "its input buffer" : [$driver getName]}]]
}
puts "noc gates: $moved moved, $copies enable gates copied, $unbuffered buffers taken out"
if {$moved == 0} {
  error "no clock gate with an enable from a NoC input"
}

# REPAIR AND LEGALIZATION
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement
report_worst_slack -max -digits 1

write_db $build_dir/place/$top.odb
