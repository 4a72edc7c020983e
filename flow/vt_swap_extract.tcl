# The VT swap stage's extraction of the routed database that it reads
# (VT_SWAP_INPUT, as in flow/vt_swap.tcl), in a session of its own, since
# extract_parasitics drops the router's patches from the database that it
# reads.
source flow/open.tcl
set vt_swap_input [expr {[info exists ::env(VT_SWAP_INPUT)] ? $::env(VT_SWAP_INPUT) : "touchup"}]
read_db $build_dir/$vt_swap_input/$top.odb
file mkdir $build_dir/vt_swap
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/vt_swap/routed.spef
