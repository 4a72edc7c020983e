source [file join [file dirname [info script]] atu_top.sdc]

# MODE
# Scan shift: every test mux passes sclk, the reset synchronizers are bypassed
# and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# TEST INTERFACE (sclk)
# The tester drives and samples every data port against sclk while it shifts.
set test_inputs [get_ports {p*_rx_valid p*_rx_sop p*_rx_eop p*_rx_data* p*_tx_ready
  noc*_awready noc*_wready noc*_bvalid noc*_bid* noc*_bresp* noc*_arready noc*_rvalid noc*_rid* noc*_rdata* noc*_rresp*
  reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set test_outputs [all_outputs]
set test [at_mean_arrival sclk]
set_input_delay {*}$test -max 5000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 5000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs
