# Static IR drop of the top with each partition's current where its cells draw it.
#
# Sign-off's ir check at the top gives each partition copy its whole power as
# one current at the instance, which the solver joins through one node to the
# middle of every supply pin of the copy. Here each copy's current enters its
# M6 supply pins where they cross its M5 pins, in the share that the
# partition's own instances draw near each crossing: a cell's power goes to the
# crossing nearest its middle, a macro's is spread over the points where the
# macro grid's M5 straps over it meet the M6 pins. The top's own cells draw
# the power that the top's sign-off run gave each of them, and every macro the
# specification's macro power on top. The supply enters at the bump points of
# the project's power sources. Layer resistances are the platform's and the
# extraction rules' (below).
#
# Figures, for each rail: the worst drop over the top's cells and the
# partitions' pins against the top's share of the limit, and that plus the
# partition's own drop with its pins at the supply (its own sign-off run)
# against the whole limit per rail.
#
# Inputs (environment): TOP_DB, PORT_DB, TOP_POWER and PORT_POWER (each level's
# sign-off power/instances.tsv), PORT_REPORT (the partition's sign-off
# report.json), SOURCES (the top's power sources), REPORT_DIR. LUMP=1 puts each
# copy's current on one crossing at its middle instead: the check must then
# miss, which shows that it can.

source scripts/check_common.tcl
package require json

set build_root [setting BUILD_ROOT build]
set top_db [setting TOP_DB $build_root/atu_top/final/atu_top.odb]
set port_db [setting PORT_DB $build_root/atu_port/final/atu_port.odb]
set top_power [setting TOP_POWER $build_root/signoff/atu_top/power/instances.tsv]
set port_power [setting PORT_POWER $build_root/signoff/atu_port/power/instances.tsv]
set port_report [setting PORT_REPORT $build_root/signoff/atu_port/report.json]
set sources_file [setting SOURCES signoff/atu_top.power.toml]
set port_limits [setting PORT_LIMITS signoff/atu_port.limits.toml]
set top_limits [setting TOP_LIMITS signoff/atu_top.limits.toml]
set report_dir [setting REPORT_DIR $build_root/own/ir]
set lump [setting LUMP 0]
set volts 0.7
set total_limit_pct 3.0                 ;# per rail, shared between the levels
set source_box 1.6                      ;# um, the M9 strap's width
file mkdir $report_dir

foreach file [list $top_db $port_db $top_power $port_power $port_report $sources_file $port_limits $top_limits] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Layer resistances (ohm a square, ohm a cut): M1 to M7 and the cuts from the
# platform's figures (kOhm a um at each layer's minimum width), M8 and M9,
# which the technology LEF and the platform leave without resistance, from the
# extraction rules' figures at their minimum width.
read_db $top_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set rc_text [read $in]
close $in
set layer_kohm_um [dict create M8 8.44656E-03 M9 8.89465E-03]
foreach {all kind layer value} [regexp -all -line -inline \
    {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  dict set layer_kohm_um $layer $value
}
dict for {name kohm} $layer_kohm_um {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT"} {
    $layer setResistance [expr {$kohm * 1e3}]
  } else {
    $layer setResistance [expr {$kohm * 1e3 * [$layer getWidth] / double($dbu)}]
  }
}
foreach layer {M1 M5 M6 M7 M8 M9 V1 V6 V7 V8} {
  set ohms [[$tech findLayer $layer] getResistance]
  if {$ohms <= 0} {
    error "layer $layer has no resistance"
  }
  puts [format "resistance %s %.4f ohm/sq" $layer $ohms]
}

# POWER OF EACH INSTANCE (W), by name. The specification's macro powers
# ([power] macro_mw) come on top of each macro instance's, as in sign-off's
# power figure.
proc macro_watts {limits_file} {
  set in [open $limits_file]
  set text [read $in]
  close $in
  set watts [dict create]
  foreach {all master mw} [regexp -all -line -inline {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $text] {
    dict set watts $master [expr {$mw * 1e-3}]
  }
  return $watts
}

proc read_power {file limits_file} {
  set extra [macro_watts $limits_file]
  set power [dict create]
  set in [open $file]
  gets $in header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    error "$file: unexpected header '$header'"
  }
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
      error "$file: unparsed line '$line'"
    }
    set watts [lindex $fields end]
    if {[dict exists $extra [lindex $fields 1]]} {
      set watts [expr {$watts + [dict get $extra [lindex $fields 1]]}]
    }
    dict set power [lindex $fields 0] $watts
  }
  close $in
  return $power
}

# The partition's own drop with its pins at the supply
set in [open $port_report]
set figures [dict get [json::json2dict [read $in]] figures]
close $in
if {![dict exists $figures ir_drop_pct] || ![dict exists $figures power_mw]} {
  error "$port_report has no ir_drop_pct or power_mw"
}
set port_drop_pct [dict get $figures ir_drop_pct]
set in [open $top_limits]
set limits_text [read $in]
close $in
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits_text -> top_limit_pct]} {
  error "$top_limits has no ir_drop_pct"
}
set port_mw [dict get $figures power_mw]

# SUPPLY PIN CROSSINGS OF THE PARTITION, in its own coordinates
set port_block [load_block $port_db]
proc crossings {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the partition has no net $net_name"
  }
  set verticals {}
  set horizontals {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5"} {
          lappend verticals [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        } elseif {$layer eq "M6"} {
          lappend horizontals [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set points {}
  foreach v $verticals {
    lassign $v x y0 y1
    foreach h $horizontals {
      lassign $h y x0 x1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M5 and M6 pin crossing on $net_name"
  }
  return [lsort -unique $points]
}

# Where a macro's current reaches the M6 pins: the net's M5 straps over the
# macro crossed with the M6 pins over it
proc macro_points {block net_name box} {
  set net [$block findNet $net_name]
  set xs {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
        lappend xs $x
      }
    }
  }
  set ys {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$y > [$box yMin] && $y < [$box yMax] && [$pin_box xMin] < [$box xMax] && [$pin_box xMax] > [$box xMin]} {
          lappend ys $y
        }
      }
    }
  }
  set points {}
  foreach x [lsort -unique -integer $xs] {
    foreach y [lsort -unique -integer $ys] {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] == 0} {
    error "no M5 strap crossing an M6 pin of $net_name over a macro at [$box xMin] [$box yMin]"
  }
  return $points
}

# The crossing nearest a point (Manhattan)
proc nearest_crossing {points x y} {
  set best ""
  foreach q $points {
    set d [expr {abs([lindex $q 0] - $x) + abs([lindex $q 1] - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $q
      set best_d $d
    }
  }
  return $best
}

# Each crossing's share of the partition's power
proc crossing_shares {block net_name points power_file limits_file lump} {
  set power [read_power $power_file $limits_file]
  set xs [lsort -integer -unique [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer -unique [lmap p $points {lindex $p 1}]]
  set index [dict create]
  foreach p $points {
    dict set index $p 0.0
  }
  set nearest [list apply {{values value} {
    set best [lindex $values 0]
    foreach v $values {
      if {abs($v - $value) < abs($best - $value)} {
        set best $v
      }
    }
    return $best
  }}]
  set matched 0.0
  set unmatched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $power $name]} {
      if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
        incr unmatched
      }
      continue
    }
    set watts [dict get $power $name]
    if {$watts == 0} {
      continue
    }
    set matched [expr {$matched + $watts}]
    set box [$inst getBBox]
    set inside {}
    if {[[$inst getMaster] isBlock]} {
      # A macro draws through the macro grid's M5 straps over it, which reach
      # the M6 pins that cross it
      set inside [macro_points $block $net_name $box]
    }
    if {[llength $inside] == 0} {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set p [list [{*}$nearest $xs $cx] [{*}$nearest $ys $cy]]
      if {![dict exists $index $p]} {
        # no crossing there: the nearest crossing by distance
        set p [nearest_crossing $points $cx $cy]
      }
      set inside [list $p]
    }
    set share [expr {$watts / [llength $inside]}]
    foreach p $inside {
      if {![dict exists $index $p]} {
        dict set index $p 0.0
      }
      dict set index $p [expr {[dict get $index $p] + $share}]
    }
  }
  if {$unmatched > 0} {
    error "$unmatched of the partition's cells have no power in $power_file"
  }
  if {$lump} {
    # the whole current on the crossing nearest the middle
    set die [$block getDieArea]
    set cx [expr {([$die xMin] + [$die xMax]) / 2}]
    set cy [expr {([$die yMin] + [$die yMax]) / 2}]
    set index [dict create [nearest_crossing $points $cx $cy] $matched]
  }
  return [list $index $matched]
}

# LOADS: one small cell on each crossing, its pin an M6 square on the strap.
# The solver would join a partition copy's pins through the copy's one
# terminal node, shorting the middles of all its straps, so the copies' supply
# pins are taken off the net and their M6 shapes, on which the top's V6 cuts
# land, become wires of the net.
set db [ord::get_db]
set load_lib [lindex [$db getLibs] 0]
set m6 [$tech findLayer M6]
proc load_master {lib layer net_name} {
  set master [odb::dbMaster_create $lib LOAD_$net_name]
  $master setWidth 120
  $master setHeight 120
  $master setType CORE
  set type [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set mterm [odb::dbMTerm_create $master $net_name INOUT $type]
  set mpin [odb::dbMPin_create $mterm]
  odb::dbBox_create $mpin $layer 0 0 120 120
  $master setFrozen
  return $master
}

# A point of the partition in the top's coordinates
proc to_top {inst x y} {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
}

set die [$port_block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the partition's die does not start at the origin"
}

set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atu_port"} {
    lappend ports $inst
    set box [$inst getBBox]
    if {[$box xMax] - [$box xMin] != [$die xMax] || [$box yMax] - [$box yMin] != [$die yMax]} {
      error "[$inst getName] is not the size of the partition's die"
    }
  }
}
if {[llength $ports] != 8} {
  error "found [llength $ports] partition copies, not 8"
}

set top_watts [read_power $top_power $top_limits]
set power_out [open $report_dir/ir_power.txt w]
set top_total 0.0
set missing 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "atu_port"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $top_watts $name]} {
    set watts [dict get $top_watts $name]
    puts $power_out [list [$inst getName] $watts]
    set top_total [expr {$top_total + $watts}]
  } else {
    incr missing
  }
}
if {$missing > 0} {
  error "$missing of the top's instances have no power in $top_power"
}
puts [format "top cells: %.2f mW" [expr {$top_total * 1e3}]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the top has no net $net_name"
  }
  set points [crossings $port_block $net_name]
  lassign [crossing_shares $port_block $net_name $points $port_power $port_limits $lump] shares port_watts
  if {abs($port_watts * 1e3 - $port_mw) > 0.01 * $port_mw} {
    error [format "partition power %.2f mW from its instances, %.2f mW in its report" \
      [expr {$port_watts * 1e3}] $port_mw]
  }
  set master [load_master $load_lib $m6 $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set loads 0
  foreach port $ports {
    foreach bterm [[$port_block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          lassign [to_top $port [$box xMin] [$box yMin]] x0 y0
          lassign [to_top $port [$box xMax] [$box yMax]] x1 y1
          odb::dbSBox_create $wire $m6 [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
        }
      }
    }
    [$port findITerm $net_name] disconnect
    set k 0
    dict for {p watts} $shares {
      if {$watts == 0} {
        continue
      }
      lassign [to_top $port {*}$p] x y
      set load [odb::dbInst_create $block $master "irload_[$port getName]_${net_name}_[incr k]"]
      $load setOrigin [expr {$x - 60}] [expr {$y - 60}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      puts $power_out [list [$load getName] $watts]
      incr loads
    }
  }
  puts [format "%s: %d crossings per copy, %.2f mW per copy, %d loads" $net_name [llength $points] \
    [expr {$port_watts * 1e3}] $loads]

  # Supply at the bump points: the net's pins become wires, the points its pins
  set in [open $sources_file]
  set text [read $in]
  close $in
  if {![regexp -line "^$net_name = (.*)\$" $text -> list_text]} {
    error "$sources_file has no $net_name"
  }
  set points_text [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $list_text]
  if {[llength $points_text] == 0} {
    error "$sources_file: no point for $net_name"
  }
  set pin_wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $pin_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {round($source_box * $dbu / 2)}]
  set count 0
  foreach {all layer x y} $points_text {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
    incr count
  }
  $bpin setPlacementStatus FIRM
  puts "$net_name: $count bump points"
}
close $power_out

# The solver reads the loads' masters only from a database read afresh
write_db $report_dir/ir.odb
set threads [setting NUM_THREADS 4]
set ::env(REPORT_DIR) $report_dir
file delete $report_dir/VDD.voltage.csv $report_dir/VSS.voltage.csv
if {[catch {exec openroad -no_init -no_splash -exit -threads $threads scripts/ir_solve.tcl \
    << "" >@ stdout 2>@ stderr} error_text]} {
  error "the solver failed: $error_text"
}

foreach net_name {VDD VSS} {
  # Worst drop over the top's cells and over the loads (the partitions' pins)
  set file $report_dir/$net_name.voltage.csv
  if {![file readable $file]} {
    error "the solver wrote no $file"
  }
  set in [open $file]
  gets $in header
  set worst_cell 0.0
  set worst_load 0.0
  set rows 0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$file: unparsed line '$line'"
    }
    set v [lindex $fields 5]
    set drop [expr {$net_name eq "VDD" ? $volts - $v : $v}]
    if {[string match irload_* [lindex $fields 0]]} {
      set worst_load [expr {max($worst_load, $drop)}]
    } else {
      set worst_cell [expr {max($worst_cell, $drop)}]
    }
    incr rows
  }
  close $in
  if {$rows == 0} {
    error "$file is empty"
  }
  set grid_pct [expr {100.0 * max($worst_cell, $worst_load) / $volts}]
  set total_pct [expr {$grid_pct + $port_drop_pct}]
  result [expr {$grid_pct <= $top_limit_pct}] [format \
    "IR %s top grid: %.2f%% (worst %.1f mV at the top's cells, %.1f mV at the partitions' pins; limit %.1f%%, the top's share)" \
    $net_name $grid_pct [expr {$worst_cell * 1e3}] [expr {$worst_load * 1e3}] $top_limit_pct]
  result [expr {$total_pct <= $total_limit_pct}] [format \
    "IR %s top grid and partition: %.2f%% = %.2f%% + %.2f%% (the partition's own sign-off run; limit %.1f%%)" \
    $net_name $total_pct $grid_pct $port_drop_pct $total_limit_pct]
}

if {$misses > 0} {
  exit 2
}
