source [file join [file dirname [info script]] atu_top.sdc]

# MODE
# One layout serves every mode. The flow leaves test_mode and scan_en free, so
# that the shift paths through the scan muxes and the test clock muxes are
# timed and get hold repair.

# sclk and the functional clocks never run together, because every test mux
# passes one or the other.
set_clock_groups -physically_exclusive -group [get_clocks sclk] -group [get_clocks {p*_lclk5 p*_lclk4 fclk cclk}]

source /opt/signoff/sdc.tcl

# LINK INTERFACES (lclk5 of each port)
# The link ports run straight to the partitions' pins, and their 40% counts
# from the mean clock arrival at the partition's link registers, which the
# partition's views hide inside their arcs and at_mean_arrival cannot see
# from here. The flow therefore counts the same budgets from that mean, as
# the partition's views give it for each corner: setup at the slow corner,
# output hold at the fast one, and input hold at the slow one, which at the
# fast corner leaves the check to the flat timing across the levels.
foreach view {slow fast} {
  set latency_file $::env(BUILD_ROOT)/atu_port/views/atu_port_latency_$view.tcl
  if {![file exists $latency_file]} {
    error "no link clock latency from the partition: $latency_file"
  }
  source $latency_file
}
set slow_latency $::atu_port_latency(slow,lclk5)
set fast_latency $::atu_port_latency(fast,lclk5)
for {set port 0} {$port < 8} {incr port} {
  set link_inputs [get_ports "p${port}_rx_valid p${port}_rx_sop p${port}_rx_eop p${port}_rx_data* p${port}_tx_ready"]
  set link_outputs [get_ports "p${port}_rx_ready p${port}_rx_np_ready p${port}_tx_valid p${port}_tx_sop p${port}_tx_eop p${port}_tx_data* p${port}_rate_ack"]
  set_input_delay -clock p${port}_lclk5 -max [expr {400 + $slow_latency}] $link_inputs
  set_input_delay -clock p${port}_lclk5 -min $slow_latency $link_inputs
  set_output_delay -clock p${port}_lclk5 -max [expr {400 - $slow_latency}] $link_outputs
  set_output_delay -clock p${port}_lclk5 -min [expr {-$fast_latency}] $link_outputs
}

# NOC INTERFACES (fclk)
set noc_inputs [get_ports {noc*_awready noc*_wready noc*_bvalid noc*_bid* noc*_bresp* noc*_arready noc*_rvalid noc*_rid* noc*_rdata* noc*_rresp*}]
set noc_outputs [get_ports {noc*_awvalid noc*_awid* noc*_awaddr* noc*_awlen* noc*_wvalid noc*_wdata* noc*_wstrb* noc*_wlast noc*_bready noc*_arvalid noc*_arid* noc*_araddr* noc*_rready}]
set fabric [at_mean_arrival fclk]
set_input_delay {*}$fabric -max 454.5 $noc_inputs
set_input_delay {*}$fabric -min 0 $noc_inputs
set_output_delay {*}$fabric -max 454.5 $noc_outputs
set_output_delay {*}$fabric -min 0 $noc_outputs

# Until the tree is built, the NoC's handshake, ID and response inputs get
# 200 ps more outside. They end at clock gate enables and RAM inputs, whose
# clock pins the tree puts 140 to 260 ps ahead of the mean register arrival
# that the budget counts from (run top_place_14), and with ideal clocks the
# placer drew their logic 130 um west, to the hold lines' controls.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set noc_controls [get_ports {noc*_awready noc*_wready noc*_bvalid noc*_bid* noc*_bresp* noc*_arready noc*_rvalid noc*_rid* noc*_rresp*}]
  set_input_delay {*}$fabric -max 654.5 $noc_controls
}

# REGISTER INTERFACE (cclk)
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register [at_mean_arrival cclk]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# TEST INTERFACE (sclk)
# test_mode and scan_en hold one value in every mode, by case analysis in each
# mode's constraints. The flow leaves them free so that shift paths get hold
# repair, and gives them 10% of the sclk period outside, since the tester sets
# them well ahead of the first shift edge; they cross the partitions' long
# scan enable trees, so half the period would leave them short here only.
set test_controls [get_ports {test_mode scan_en}]
set test_inputs [get_ports scan_in*]
set test_outputs [get_ports scan_out*]
set test [at_mean_arrival sclk]
set_input_delay {*}$test -max 1000 $test_controls
set_input_delay {*}$test -min 0 $test_controls
set_input_delay {*}$test -max 5000 $test_inputs
set_input_delay {*}$test -min 0 $test_inputs
set_output_delay {*}$test -max 5000 $test_outputs
set_output_delay {*}$test -min 0 $test_outputs
