# CLOCK ROOTS KEPT WHOLE (top, tree stage)
# Sourced by flow/settings/atu_top_backend.tcl. The tree builder clones a
# clock-path cell whose loads lie in groups far apart ("clonenet_*" nets,
# "clone_*" cells), unless the cell is fixed. On the top's placement of the
# current RTL it cloned the fclk test mux u_fclk_mux.u_mux for the two NoC
# clock gates that the placement's third session moves to the die's east
# edge: the port then fed two muxes through a tree of its own, and the latest
# branch, which branch balancing brings every other branch up to, came 172 ps
# later (branch means 558.4 to 733.8 ps before balancing, against 416.1 to
# 561.2 ps on the same flow without the clone, trial top_place_15). The
# test muxes are the roots of the top's trees, so they are fixed once the
# tree stage has put them at the registers' middle and legalized them, and
# the stage fails if the builder still clones a root.
if {[info commands ::atu_build_clock_trees] eq ""} {
  rename ::clock_tree_synthesis ::atu_build_clock_trees
  proc ::clock_tree_synthesis {args} {
    set block [ord::get_db_block]
    foreach name $::clock_root_cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no clock root cell $name"
      }
      $inst setPlacementStatus FIRM
    }
    puts "clock roots fixed for the tree builder: $::clock_root_cells"
    uplevel 1 [list ::atu_build_clock_trees {*}$args]
    foreach name $::clock_root_cells {
      set output [[$block findInst $name] findITerm Y]
      if {[$output getNet] eq "NULL" || [string match clonenet_* [[$output getNet] getName]]} {
        error "clock root $name lost its net to the tree builder"
      }
    }
    set clones 0
    foreach inst [$block getInsts] {
      foreach name $::clock_root_cells {
        if {[string match "clone_*_$name" [$inst getName]]} {
          error "the tree builder cloned clock root $name as [$inst getName]"
        }
      }
      if {[string match clone_* [$inst getName]]} {
        incr clones
      }
    }
    puts "clock-path cells cloned by the tree builder: $clones"
  }
}
