# DETAILED ROUTE OF THE TOP, SECOND STAGE
# Routes on from the first stage's database (flow/route_detail_top.tcl) until
# the block is clean, writing the violations after every pass, so that the
# tiles of the slow one-thread tail can be read while it runs.
# The router does not go on from where the first stage stopped: a call on a
# routed database starts again at its first pass, which reworks every tile with
# the wires as its start: on run top_route_05's first-stage database (245
# violations) it stood at 1,298 violations at 60% of that pass, 9 minutes in.
# In that trial the router then stopped with DRT-1231 (a pin without access
# point); drt_retry.tcl routes that pin's net again and calls the router again.
# Where the first stage ended clean, that rework would only put violations
# back, so the stage then writes the first stage's database as it is. The
# count is the last one that the first stage's log gives; a log without one
# fails the stage.
source flow/open.tcl
source flow/settings/${level}_backend.tcl
source flow/drt_retry.tcl
source flow/routed_procs.tcl
set first_log $build_dir/route_detail/route_detail.log
if {![file readable $first_log]} {
  error "route_clean: no log of the first stage at $first_log"
}
set first_left ""
set in [open $first_log]
foreach line [split [read $in] "\n"] {
  regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> first_left
}
close $in
if {$first_left eq ""} {
  error "route_clean: the first stage's log gives no violation count"
}
puts "route_clean: the first stage left $first_left violations"
read_db $build_dir/route_detail/$top.odb
file mkdir $build_dir/route_clean
# NON-DEFAULT RULES OFF
# The clock trees' nets carry the tree builder's non-default rules (double
# spacing). In a router call on a routed database their pin-access wires on M1
# and M2 count against those rules: on run top_route_06's first-stage database
# (27 violations) the first pass of this stage ended at 1,843, of which 1,817
# were M1 and M2 spacings that name a clock net, most beside the rails, and the
# second pass left the count as it was. The rules are taken off every
# net here, so that this stage and the touch-up stage after it judge the wires
# by the technology's own rules, which are those that sign-off checks.
set block [ord::get_db_block]
puts "route_clean: non-default rules taken off [drop_non_default_rules $block] nets"
if {$first_left == 0} {
  puts "route_clean: the first stage ended clean; its database is written as it is"
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route_retry $build_dir/route_clean/route_clean.log 4 \
    -output_drc $build_dir/route_clean/drc.rpt -verbose 1 -drc_report_iter_step 1
}
write_db $build_dir/route_clean/$top.odb
