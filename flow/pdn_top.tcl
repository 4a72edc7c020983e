source flow/open.tcl
read_db $build_dir/floorplan/$top.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# The top's own rows get rails and M5 and M6 straps. The M7 straps run the
# full height, over the strips, and are the top's supply pins for now.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# PORT STRIPS
# Each strip's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name strips -voltage_domains CORE -macro -cells $black_boxes -grid_over_boundary
add_pdn_connect -grid strips -layers {M6 M7} -cut_pitch $v6_cut_pitch

# MEMORY GRID
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn/$top.odb
