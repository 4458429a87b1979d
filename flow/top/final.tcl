source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
# the SLVT swaps of the ECO, the repair and the closure
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [liberty_files $corner SLVT] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_6_flat.odb

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

global_connect
check_supply_pins

set block [ord::get_db_block]
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_masters [$master getName]
  }
}
report_cell_figures
report_design_area

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(RESULTS)/6_final.v

# Timing on extracted parasitics, read for each corner. The SDC picks the
# register nearest the mean arrival as it is read, so it comes after the
# parasitics, and they are read again for the port loads that it sets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_flow_constraints
    check_constraints
    report_reference_pins
  }
}

report_corner_slack
report_stop_balance [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes [lindex $::env(TIMING_CORNERS) end]
report_check_types -max_slew -max_capacitance -max_fanout -violators
