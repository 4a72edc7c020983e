# CONSTRAINTS
# The SDC carries the clocks, uncertainty, OCV and the macros' typical-view derate.
read_sdc $::env(SDC_FILE)

# WIRES
# Clock nets are estimated on M5, whose resistance is well below the platform's clock figure.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS BARRED FROM REPAIR
foreach pattern $dont_use_cells {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}
