source [file join [file dirname [info script]] atu_port.sdc]

# MODE
# Scan shift: every test mux passes sclk, the reset synchronizers are bypassed
# and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# TEST INTERFACE (sclk)
# The tester drives and samples every data port against sclk while it shifts.
set test_inputs [get_ports {rx_valid rx_sop rx_eop rx_data* tx_ready
  axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast
  reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set test_outputs [all_outputs]
set test [at_mean_arrival sclk]
set_input_delay {*}$test -max 5000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 5000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs
