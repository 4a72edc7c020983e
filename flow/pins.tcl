# Ports of the block matching the patterns, in the order given, buses in bit order
proc find_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
      if {[lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
  }
  return $found
}

# Place the ports of the groups in order from y_north down to y_south on one
# vertical edge at x, evenly over the horizontal tracks of the layer.
proc place_pin_column {groups x y_north y_south layer} {
  set ports {}
  foreach group $groups {
    lappend ports {*}[find_ports $group]
  }
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set tracks {}
  foreach y [[$block findTrackGrid $tech_layer] getGridY] {
    set y [ord::dbu_to_microns $y]
    if {$y <= $y_north && $y >= $y_south} {
      lappend tracks $y
    }
  }
  set tracks [lsort -real -decreasing $tracks]
  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  if {$step < 1.0} {
    error "$count pins do not fit on $layer between $y_south and $y_north"
  }
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set index 0
  foreach port $ports {
    set y [lindex $tracks [expr {int(round($index * $step))}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list [expr {10 * $width}] $width] -force_to_die_boundary
    incr index
  }
}
