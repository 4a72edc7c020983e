source flow/open.tcl
read_db $build_dir/scan/$top.odb
source flow/timing.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# CONSTRAINT COVERAGE
# Every endpoint must be timed. check_setup also lists the first stages of the
# reset and rate synchronizers, which only a set_max_delay from their
# unclocked pins times, so each listed pin is asked for a path. Scan inputs and
# outputs wait for the chains, which are stitched after placement, and pins of
# a hardened block are timed in the block's own run.
check_setup -verbose -unconstrained_endpoints > $build_dir/place/unconstrained.rpt
set file [open $build_dir/place/unconstrained.rpt]
set lines [split [read $file] \n]
close $file
set unconstrained {}
foreach line $lines {
  set name [string trim $line]
  if {[string match Warning* $name] || $name eq "" || [string match */SI $name] || [string match scan_out* $name]} {
    continue
  }
  set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
  if {$inst ne "NULL" && [lsearch -exact $black_boxes [[$inst getMaster] getName]] >= 0} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS AND PORT BUFFERS
# Port buffers come after stitching, since the scan outputs change drivers there.
source flow/stitch.tcl
buffer_ports -inputs -outputs

# TIE CELLS
# Synthesis gives each constant one tie cell. At the top one TIELOx1 drove the
# port buffers of every constant NoC address bit across the die (run
# top_route_06: 640 ps of slew at the slow corner against Liberty's 320).
# Where the level's settings give tie_separation (um), each load gets a tie
# cell of its own beside it.
if {[info exists tie_separation]} {
  foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout -separation $tie_separation [join $tie /]
  }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR WITH IDEAL CLOCKS
repair_timing -setup -skip_last_gasp

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/place/$top.odb
write_def $build_dir/place/$top.def
write_verilog $build_dir/place/$top.v
