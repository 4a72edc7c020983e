# The solving half of ir_hier.tcl: reads the database and the instance powers
# that it prepared, and writes each supply net's node voltages.
set report_dir $::env(REPORT_DIR)
set volts 0.7
read_db $report_dir/ir.odb
set block [ord::get_db_block]
set in [open $report_dir/ir_power.txt]
set count 0
while {[gets $in line] >= 0} {
  lassign $line name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr count
}
close $in
puts "powers set on $count instances"
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $report_dir/$net_name.voltage.csv
}
