source $::env(FLOW_DIR)/common/open.tcl

# extraction in a session of its own, since extract_parasitics drops the
# router's patches from a database that is written after it
read_db $::env(RESULTS)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/5_2_route.spef
