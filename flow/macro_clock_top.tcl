# RAM CLOCK FEEDS AT LEAF DEPTH (the top's tree stage, second session)
# flow/cts.tcl hangs each macro clock pin on the nearest net below its former
# net that clocks registers, and gives a pin far from that net's driver a
# buffer of its own, fed from the net ahead of the driver. On the top a trunk
# net of the fclk tree still clocked two registers when the macros were hung
# (branch balancing moves them to leaves later), so a RAM could take that
# trunk net: u_noc1.u_pong_high's buffer was fed ahead of a third-level trunk
# buffer, the RAM was clocked before its registers, and its address inputs
# were the tree stage's worst setup endpoints (-185.2 ps before repair on run
# top_place_09, -158.0 ps in a trial on the tree-stage views of the current
# partition) and still the worst after global route (-43.6 ps, run
# top_place_09).
#
# Here every macro clock buffer whose feed net drives no leaf buffer is fed
# instead from the input net of the nearest leaf buffer of the same tree, so
# that it sits at a leaf's depth, after that leaf's balancing delays, and a
# macro clock pin left on a trunk net moves to the nearest leaf of its tree.
# The global-route stage's repairs then time the moved RAMs. The stage fails
# when a pin's tree has no leaf.
source flow/open.tcl
source flow/settings/${level}_backend.tcl
source flow/clock_branches.tcl
read_db $build_dir/cts/$top.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set trees [leaf_nets_by_tree $block]
estimate_parasitics -placement
puts "macro clock: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Does the net drive a leaf buffer?
proc feeds_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# The nearest leaf net of a tree to a point
proc nearest_leaf {leaves x y} {
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x_leaf y_leaf
    set distance [expr {abs($x - $x_leaf) + abs($y - $y_leaf)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# The tree of a clock net, from the tree builder's names (clknet_<levels>_<tree>)
proc net_tree {net trees} {
  set tree ""
  regexp {^clknet_[0-9_]+_(.*)$} [$net getName] -> tree
  if {$tree eq "" || ![dict exists $trees $tree]} {
    error "no leaf tree for clock net [$net getName]"
  }
  return $tree
}

# Input pins of the macros (not of a hardened partition) with a net: the
# clock pins when clock is 1, the others when it is 0
proc macro_input_iterms {clock} {
  global block black_boxes
  set iterms {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $black_boxes [$master getName]] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK") == $clock} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Every clock pin of a macro (not a hardened partition): on a leaf, on a
# buffer of its own fed at a leaf's depth, or moved here
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set moved 0
set kept 0
foreach iterm [macro_input_iterms 1] {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set driver [[$net getFirstOutput] getInst]
  set driver_name [$driver getName]
  if {[string match clkbuf_leaf_* $driver_name]} {
    incr kept
    continue
  }
  if {[string match clkbuf_macro_* $driver_name]} {
    # A buffer of its own: its feed moves to the input net of the nearest leaf
    set input [$driver findITerm A]
    set feed [$input getNet]
    if {[feeds_leaf $feed]} {
      incr kept
      continue
    }
    lassign [$driver getLocation] x y
    lassign [nearest_leaf [dict get $trees [net_tree $feed $trees]] $x $y] leaf distance
    set new_feed [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    $input disconnect
    $input connect $new_feed
    set what "its buffer's feed [$feed getName] to [$new_feed getName]"
  } else {
    # On a trunk net: the pin moves to the nearest leaf
    lassign [pin_centre $iterm] x y
    lassign [nearest_leaf [dict get $trees [net_tree $net $trees]] $x $y] leaf distance
    $iterm disconnect
    $iterm connect $leaf
    set what "from [$net getName] to [$leaf getName]"
  }
  incr moved
  puts [format "macro clock %s: %s, %.1f um away" $pin_name $what [expr {$distance / $dbu}]]
}
puts "macro clock pins at a leaf's depth already: $kept"
puts "macro clock pins moved to a leaf's depth: $moved"

estimate_parasitics -placement
puts "macro clock: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# RAM CLOCK SKEW
# The NoC's wready reaches the RAMs' address and enable pins through five or
# six gates, and a RAM clocked at a leaf's depth stands ahead of the branch
# delays that its registers get: on the global route of run top_place_14,
# u_noc0.u_pong_high's address pins read -49.1 ps of setup with the RAM
# clocked 173 ps ahead of the mean register arrival, and its outputs had
# 390 ps to spare. Each RAM whose inputs are short of macro_skew_target gets
# delay cells ahead of its clock pin, a few a round, while its outputs keep
# macro_skew_output_keep ps of setup and its inputs the hold margin; a round
# that breaks either is taken back.
proc macro_slacks {inst_name} {
  set input_setup 1e9
  set input_hold 1e9
  set output_setup 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set direction [get_property $pin direction]
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {$direction eq "input"} {
      set input_setup [expr {min($input_setup, [get_property $pin slack_max])}]
      set input_hold [expr {min($input_hold, [get_property $pin slack_min])}]
    } elseif {$direction eq "output"} {
      set output_setup [expr {min($output_setup, [get_property $pin slack_max])}]
    }
  }
  return [list $input_setup $input_hold $output_setup]
}

proc macro_skew {inst_name count} {
  global block macro_skew_cell
  set clock_pin [[$block findInst $inst_name] findITerm clk]
  pin_delay $inst_name clk $count macro_skew $macro_skew_cell
  lassign [pin_centre $clock_pin] x y
  set net [$clock_pin getNet]
  for {set i 0} {$i < $count} {incr i} {
    $net setSigType CLOCK
    set buffer [[$net getFirstOutput] getInst]
    $buffer setLocation $x $y
    set net [[$buffer findITerm A] getNet]
  }
}

set macro_skew_added 0
for {set round 0} {$round < $macro_skew_rounds} {incr round} {
  set moved {}
  foreach iterm [macro_input_iterms 1] {
    set inst_name [[$iterm getInst] getName]
    lassign [macro_slacks $inst_name] input_setup input_hold output_setup
    if {$input_setup >= $macro_skew_target || $input_hold < $hold_margin} {
      continue
    }
    set room [expr {min($macro_skew_target - $input_setup, $output_setup - $macro_skew_output_keep)}]
    set count [expr {min($macro_skew_per_round, int($room / $macro_skew_step))}]
    if {$count < 1} {
      continue
    }
    macro_skew $inst_name $count
    lappend moved [list $inst_name $count $input_setup $input_hold $output_setup]
  }
  if {[llength $moved] == 0} {
    break
  }
  estimate_parasitics -placement
  set kept 0
  foreach entry $moved {
    lassign $entry inst_name count input_setup input_hold output_setup
    lassign [macro_slacks $inst_name] new_setup new_hold new_output
    if {$new_hold < $hold_margin || $new_output < $macro_skew_output_keep} {
      pin_delay $inst_name clk -$count macro_skew $macro_skew_cell
      puts [format "macro skew %s: %d cells would leave hold %.1f ps, outputs %.1f ps; taken out" \
        $inst_name $count $new_hold $new_output]
    } else {
      incr kept
      incr macro_skew_added $count
      puts [format "macro skew %s: %d cells, input setup %.1f to %.1f ps, hold %.1f to %.1f ps, outputs %.1f to %.1f ps" \
        $inst_name $count $input_setup $new_setup $input_hold $new_hold $output_setup $new_output]
    }
  }
  estimate_parasitics -placement
  if {$kept == 0} {
    break
  }
}
puts "macro skew: $macro_skew_added delay cells ahead of RAM clock pins"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# RAM INPUT HOLD
# The RAMs want 50 ps of hold at every corner, and their clock comes after a
# leaf's delays and a buffer of its own. The NoC's handshake inputs (input
# delay 0 from the mean fclk arrival) reach their address and enable pins
# through four gates: on the global route of trial top_place_10,
# u_noc0.u_ping_low.u_macro/addr_in[2] read -31.2 ps of hold at the fast
# corner (placement estimates) with 124.5 ps of setup slack at the slow one.
# repair_timing -hold left every such pin as it was (RSZ-0064), both in that
# stage and in a session of its own on its database, where it inserted 26
# buffers elsewhere. Here each RAM input pin short of the hold margin gets
# delay cells ahead of it, one a round, placed at the pin (the legalizer
# takes them out of the pin channel), so that the pin's driver keeps its
# load, while the pin keeps at least macro_hold_setup_keep ps of setup
# slack; a cell that takes it below that comes out again.
proc macro_input_pins {} {
  return [lmap iterm [macro_input_iterms 0] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set macro_hold_added 0
for {set round 0} {$round < $macro_hold_rounds} {incr round} {
  set padded {}
  foreach pin [macro_input_pins] {
    lassign $pin inst_name pin_name
    set sta_pin [get_pins "$inst_name/$pin_name"]
    set hold [get_property $sta_pin slack_min]
    set setup [get_property $sta_pin slack_max]
    if {$hold >= $hold_margin || $setup < $macro_hold_setup_keep} {
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    pin_delay $inst_name $pin_name 1 macro_hold $macro_hold_cell
    lassign [pin_centre $iterm] x y
    [[[$iterm getNet] getFirstOutput] getInst] setLocation $x $y
    lappend padded [list $inst_name $pin_name $hold $setup]
  }
  if {[llength $padded] == 0} {
    break
  }
  estimate_parasitics -placement
  set kept 0
  foreach entry $padded {
    lassign $entry inst_name pin_name hold setup
    set sta_pin [get_pins "$inst_name/$pin_name"]
    set new_hold [get_property $sta_pin slack_min]
    set new_setup [get_property $sta_pin slack_max]
    if {$new_setup < $macro_hold_setup_keep} {
      pin_delay $inst_name $pin_name -1 macro_hold $macro_hold_cell
      puts [format "macro hold %s/%s: hold %.1f ps, a delay cell would leave %.1f ps of setup; taken out" \
        $inst_name $pin_name $hold $new_setup]
    } else {
      incr kept
      puts [format "macro hold %s/%s: hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        $inst_name $pin_name $hold $new_hold $setup $new_setup]
    }
  }
  incr macro_hold_added $kept
  estimate_parasitics -placement
  if {$kept == 0} {
    break
  }
}
puts "macro hold: $macro_hold_added delay cells ahead of RAM inputs"
detailed_placement
check_placement
estimate_parasitics -placement
puts "macro hold: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set ram_slacks {}
foreach pin [macro_input_pins] {
  set name [join $pin /]
  lappend ram_slacks [list $name [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}
foreach entry [lrange [lsort -real -index 1 $ram_slacks] 0 9] {
  puts [format "macro hold: %s hold %.1f ps, setup %.1f ps" {*}$entry]
}
write_db $build_dir/cts/$top.odb
