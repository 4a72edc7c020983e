# The setup ECO's extraction of the VT swap stage's routed database, in a
# session of its own, since extract_parasitics drops the router's patches from
# the database that it reads.
source flow/open.tcl
read_db $build_dir/vt_swap/$top.odb
file mkdir $build_dir/setup_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/setup_eco/routed.spef
