source flow/open.tcl
source flow/pins.tcl
source flow/rows.tcl

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}

# NETLIST
read_verilog $build_dir/synth/$top.v
link_design $top
source flow/timing.tcl

# STRIP
set core_east [expr {$die_width - $core_margin_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_east [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW
# West to east by master, then by name; each macro has its pin channel west of it.
# place_macro keeps a macro inside the core, so the die-edge row is placed through odb.
set block [ord::get_db_block]
set macros {}
foreach master $macro_order {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lappend macros {*}[lsort -dictionary $names]
}

set keepouts {}
set x [expr {$macro_row_west + $pin_channel}]
foreach name $macros {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] 0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set west [$box xMin]
  set east [$box xMax]
  set north [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo_north]}]
  set keepout [list [expr {$west - [ord::microns_to_dbu $pin_channel]}] [$box yMin] $east $north]
  odb::dbBlockage_create $block {*}$keepout
  lappend keepouts $keepout
  set x [expr {[ord::dbu_to_microns $east] + $pin_channel}]
}

# ROWS
cut_rows_at $keepouts

# PINS
# Link pins on the west edge, fabric, register and test pins on the east.
set margin 0.5
place_pin_column $west_pin_groups 0 [expr {$die_height - $margin}] $margin $pin_layer
place_pin_column $east_pin_groups $die_width [expr {$die_height - $margin}] $margin $pin_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.0 -halo_width_y $macro_halo_north

write_db $build_dir/floorplan/$top.odb
