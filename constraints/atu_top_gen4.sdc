source [file join [file dirname [info script]] atu_top.sdc]

# MODE
# Functional mode: the test muxes pass the functional clocks, and scan is off.
# Each partition selects its own link clock inside its hardened view.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The partitions' timing views relate every pin to sclk as well as to its
# functional clock, for the shift mode, and case analysis does not reach inside
# a view. With test_mode at 0, sclk clocks no register of a partition, so the
# views' sclk arcs are disabled in this mode. Flat timing reads the
# partitions' netlists instead, where case analysis does the same.
set partition_views [get_cells -quiet -filter "is_hierarchical == 0" u_port*]
if {[llength $partition_views] > 0} {
  set_disable_timing -from sclk $partition_views
}

source /opt/signoff/sdc.tcl

# LINK INTERFACES (lclk4 of each port)
for {set port 0} {$port < 8} {incr port} {
  set link_inputs [get_ports "p${port}_rx_valid p${port}_rx_sop p${port}_rx_eop p${port}_rx_data* p${port}_tx_ready"]
  set link_outputs [get_ports "p${port}_rx_ready p${port}_rx_np_ready p${port}_tx_valid p${port}_tx_sop p${port}_tx_eop p${port}_tx_data* p${port}_rate_ack"]
  set link [at_mean_arrival p${port}_lclk4]
  set_input_delay {*}$link -max 800 $link_inputs
  set_input_delay {*}$link -min 0 $link_inputs
  set_output_delay {*}$link -max 800 $link_outputs
  set_output_delay {*}$link -min 0 $link_outputs
}

# NOC INTERFACES (fclk)
set noc_inputs [get_ports {noc*_awready noc*_wready noc*_bvalid noc*_bid* noc*_bresp* noc*_arready noc*_rvalid noc*_rid* noc*_rdata* noc*_rresp*}]
set noc_outputs [get_ports {noc*_awvalid noc*_awid* noc*_awaddr* noc*_awlen* noc*_wvalid noc*_wdata* noc*_wstrb* noc*_wlast noc*_bready noc*_arvalid noc*_arid* noc*_araddr* noc*_rready}]
set fabric [at_mean_arrival fclk]
set_input_delay {*}$fabric -max 454.5 $noc_inputs
set_input_delay {*}$fabric -min 0 $noc_inputs
set_output_delay {*}$fabric -max 454.5 $noc_outputs
set_output_delay {*}$fabric -min 0 $noc_outputs

# REGISTER INTERFACE (cclk)
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register [at_mean_arrival cclk]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# TEST INTERFACE
# The scan inputs are held low while the chains are idle.
set_case_analysis 0 [get_ports scan_in*]

# The last flops of the chains drive the scan outputs in this mode too, where
# the outputs carry nothing. A bound without a clock keeps those paths
# constrained.
set_max_delay 5000 -to [get_ports scan_out*]
