# The final stage's timing report, on the written database with the final
# extraction: the swaps keep every wire, so the SPEF of the filled database
# serves. The SDC picks the register nearest the mean arrival as it is read,
# so it comes after the parasitics, and they are read again for the port
# loads that it sets.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [liberty_files $corner SLVT] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/6_final.odb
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
set block [ord::get_db_block]
puts "final: the written database"
report_cell_figures
report_corner_slack
report_stop_balance [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes [lindex $::env(TIMING_CORNERS) end]
report_check_types -max_slew -max_capacitance -max_fanout -violators
