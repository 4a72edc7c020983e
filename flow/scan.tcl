source flow/open.tcl
read_db $build_dir/pdn/$top.odb

# SCAN FLOPS
# Each plain flop is replaced by the scan flop of the same drive and Vt, under
# the same name. odb swaps masters only between equal pin lists, so the flop is
# rebuilt. The scan enable is joined now, the chains at stitching.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+Q?N?x\d)(_ASAP7_75t_\w+)$} $master -> base suffix]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept plain: $kept"

write_db $build_dir/scan/$top.odb
write_verilog $build_dir/scan/$top.v
