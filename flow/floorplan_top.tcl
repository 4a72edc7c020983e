source flow/open.tcl
source flow/pins.tcl
source flow/rows.tcl

# TECHNOLOGY, CELLS AND BLOCKS
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach block $black_boxes {
  read_lef $::env(BUILD_ROOT)/$block/views/$block.lef
}

# NETLIST
read_verilog $build_dir/synth/$top.v
link_design $top
source flow/timing.tcl

# Origins on the M4 grid
proc on_grid {microns} {
  global track_grid
  return [expr {$track_grid * round($microns / $track_grid)}]
}

# DIE
set db [ord::get_db]
set strip_master [$db findMaster atu_port]
set strip_width [ord::dbu_to_microns [$strip_master getWidth]]
set strip_height [ord::dbu_to_microns [$strip_master getHeight]]
set macro_master [$db findMaster [lindex $macro_order 0]]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set strip_pitch [on_grid [expr {$strip_height + $strip_channel}]]
set die_height [on_grid [expr {2 * $margin_y + $strip_count * $strip_pitch - $strip_channel}]]
set logic_west [expr {$strip_west + $strip_width + $spine_gap}]
set macro_west [on_grid [expr {$logic_west + $logic_width + $pin_channel}]]
set die_width [on_grid [expr {$macro_west + $macro_width + $margin_east}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Instances of a master, in name order
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# PORT STRIPS
# Port 0 at the north; the strips keep rows out from under them.
set block [ord::get_db_block]
set keepouts {}
set y_north [expr {$die_height - $margin_y}]
foreach name [instances_of atu_port] {
  set inst [$block findInst $name]
  set y [on_grid [expr {$y_north - $strip_height}]]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [on_grid $strip_west]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set y_north [expr {$y_north - $strip_pitch}]
}

# MACRO COLUMN
# Two groups of four, each spread over the height of the four strips it serves,
# with its pin channel on the west side.
set macros [instances_of [lindex $macro_order 0]]
set group_size [expr {[llength $macros] / 2}]
set group_height [expr {($die_height - 2 * $margin_y) / 2.0}]
set gap [expr {($group_height - $group_size * $macro_height) / $group_size}]
set index 0
foreach name $macros {
  set inst [$block findInst $name]
  set group [expr {$index / $group_size}]
  set slot [expr {$index % $group_size}]
  set top_edge [expr {$die_height - $margin_y - $group * $group_height - $gap / 2.0 - $slot * ($macro_height + $gap)}]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $macro_west] [ord::microns_to_dbu [on_grid [expr {$top_edge - $macro_height}]]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set north [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo_north]}]
  set south [expr {[$box yMin] - [ord::microns_to_dbu $macro_halo_south]}]
  set keepout [list [expr {[$box xMin] - [ord::microns_to_dbu $pin_channel]}] $south [$box xMax] $north]
  odb::dbBlockage_create $block {*}$keepout
  lappend keepouts $keepout
  incr index
}

# ROWS
cut_rows_at $keepouts

# LINK PINS
# Each top port sits level with its strip's pin, so the link runs straight on M4.
foreach name [instances_of atu_port] {
  regexp {(\d+)$} $name -> port
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $link_ports {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set y [ord::dbu_to_microns [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]]
    set width [ord::dbu_to_microns [[[$db getTech] findLayer $pin_layer] getWidth]]
    place_pin -pin_name p${port}_$pin -layer $pin_layer -location [list 0 $y] \
      -pin_size [list [expr {10 * $width}] $width] -force_to_die_boundary
  }
}

# EAST PINS
# NoC ports behind their macro groups, fabric, register and test pins between them.
set third [expr {($die_height - 2 * $margin_y) / 3.0}]
set north_edge [expr {$die_height - $margin_y}]
place_pin_column $east_north_groups $die_width $north_edge [expr {$north_edge - 1.4 * $third}] $pin_layer
place_pin_column $east_middle_groups $die_width [expr {$north_edge - 1.45 * $third}] [expr {$margin_y + 1.45 * $third}] $pin_layer
place_pin_column $east_south_groups $die_width [expr {$margin_y + 1.4 * $third}] $margin_y $pin_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.0 -halo_width_y 0.0

write_db $build_dir/floorplan/$top.odb
