source $::env(FLOW_DIR)/common/open.tcl

# extraction in a session of its own, since extract_parasitics drops the
# router's patches from a database that is written after it
read_db $::env(RESULTS)/$::env(STAGE).odb

# A SPEF reader takes NAME:NODE of a net named like an instance for that
# instance's pin, so such a net would go unannotated.
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] {expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}}]
if {[llength $clashes]} {
  error "[llength $clashes] nets are named like instances, such as [lrange $clashes 0 4]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(STAGE).spef
