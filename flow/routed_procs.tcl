# Shared by the VT swap stage (flow/vt_swap.tcl), the setup ECO stage
# (flow/setup_eco.tcl) and the top's route_clean stage (flow/route_clean_top.tcl)

# Each instance on the given timing paths once, in path order, as
# {name instance} pairs
proc path_instances {path_ends} {
  set found {}
  set seen [dict create]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      if {$name eq "" || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend found [list $name $inst]
    }
  }
  return $found
}

# The clock trees' nets carry the tree builder's non-default rules (double
# spacing), against which the router counts kept pin-access wires on M1 and
# M2 in a call on a routed database. Takes them off every net of the block and
# returns how many nets had one.
proc drop_non_default_rules {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  return $count
}
