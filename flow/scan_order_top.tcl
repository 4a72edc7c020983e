# SCAN ORDER BY CLOCK GATE
# Second session of the top's placement stage, after flow/place.tcl. The
# chains by location hop between the leaves of different clock gates at almost
# every other flop, and each such hop needs a hold cell in shift, where the
# 5% derates act on the whole tree below the gates: on run top_place_07's
# routed top, 7,435 of 7,762 hops between gates had one, against 331 of 6,924
# hops within a gate, and those cells packed the NoC's queue registers to 86%
# where the detailed route's last violations stayed. Each chain here keeps its
# flops and its ends but takes them one gate after another, each gate's flops
# in the order that the chain met them.
source flow/open.tcl
read_db $build_dir/place/$top.odb
source flow/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Clock gate of a flop: the net that an ICG drives above its clock pin, or the
# clock's root where no gate stands
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return [$net getName]
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return [$net getName]
    }
    set net $next
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Scan input pins and ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc is_first_stage {name} {
  set name [string map {\\ ""} $name]
  return [regexp {(^|\.)meta(\[\d+\])?_reg$|\.meta_reg\[\d+\]$|\.meta\[\d+\]_reg$} $name]
}

# Buffer that drives a port, the port's own buffer from buffer_ports
proc port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# TRACE
set chains {}
set before 0
set after 0
foreach pins $scan_chains {
  lassign $pins in_name out_name
  set scan_in [$block findBTerm $in_name]
  set scan_out [$block findBTerm $out_name]
  set net [$scan_in getNet]
  set order {}
  while 1 {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -not [lmap load $loads {expr {[string match *ITerm* $load] ? [$load getInst] : ""}}] {}]
    if {[llength $flops] == 0} {
      if {[lsearch -exact [lmap load $loads {expr {[string match *BTerm* $load] ? [$load getName] : ""}}] $out_name] < 0} {
        error "scan_order: chain $in_name ends before $out_name"
      }
      break
    }
    if {[llength $flops] > 1} {
      error "scan_order: chain $in_name forks after [llength $order] flops"
    }
    set flop [lindex $flops 0]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $order] == 0} {
    error "scan_order: chain $in_name has no flops"
  }
  lappend chains [list $in_name $out_name $order]
}

# ORDER
# Gates follow one another where the chain first met them
set new_chains {}
foreach chain $chains {
  lassign $chain in_name out_name order
  set groups [dict create]
  set previous ""
  foreach flop $order {
    set gate [clock_gate $flop]
    if {$previous ne "" && $gate ne $previous} {
      incr before
    }
    set previous $gate
    dict lappend groups $gate $flop
  }
  set new_order [concat {*}[dict values $groups]]

  # No chain ends on a synchronizer's first stage: the last flop trades places
  # with the nearest one before it that is not
  set last [expr {[llength $new_order] - 1}]
  if {[is_first_stage [[lindex $new_order $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![is_first_stage [[lindex $new_order $index] getName]]} {
        set swap [lindex $new_order $index]
        lset new_order $index [lindex $new_order $last]
        lset new_order $last $swap
        break
      }
    }
  }
  if {[llength $new_order] != [llength $order]} {
    error "scan_order: chain $in_name lost flops"
  }
  set previous ""
  foreach flop $new_order {
    set gate [clock_gate $flop]
    if {$previous ne "" && $gate ne $previous} {
      incr after
    }
    set previous $gate
  }
  lappend new_chains [list $in_name $out_name $order $new_order]
}

# CONNECTIONS
# The first flop takes the net that the first one had; every other flop's scan
# input hangs on the output net of the flop before it, and the scan output's
# port buffer moves to the new last flop. Buffers left driving nothing go.
set orphans {}
foreach chain $new_chains {
  lassign $chain in_name out_name order new_order
  set first_net [[[lindex $order 0] findITerm SI] getNet]
  foreach flop $new_order {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    lappend orphans $old
  }
  set net $first_net
  foreach flop $new_order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out_buffer [port_driver [$block findBTerm $out_name]]
  if {$out_buffer eq "NULL" || ![is_buffer $out_buffer]} {
    error "scan_order: $out_name has no port buffer"
  }
  set out_input [$out_buffer findITerm A]
  lappend orphans [$out_input getNet]
  $out_input disconnect
  $out_input connect $net
  puts [format "scan_order: chain %s, %d flops, last %s" $in_name [llength $new_order] [[lindex $new_order end] getName]]
}
set removed 0
while {[llength $orphans] > 0} {
  set orphans [lassign $orphans net]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
      lappend orphans $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan_order: hops between clock gates $before before, $after after; $removed buffers left without loads removed"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/place/$top.odb
write_def $build_dir/place/$top.def
write_verilog $build_dir/place/$top.v
