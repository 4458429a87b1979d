source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/eco_procs.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_route.odb
read_slvt_cells
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/5_route.spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_flow_constraints
  }
}
report_reference_pins
puts "eco: before"
report_corner_slack
report_stop_balance [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_HOLD_MARGIN)
start_route_edits

# clock trees and stop taps balanced again on the extracted wires
# The new buffers' nets carry no parasitics until the next extraction, which
# for a chain placed among its loads reads a few ps early.
set delay_buffer [[ord::get_db] findMaster BUFx[lindex $::env(TREE_BUFFER_SIZES) 0]_ASAP7_75t_$primary_suffix]
set edited [balance_trees $delay_buffer $::env(BALANCE_STEPS)]
lappend edited {*}[balance_taps $delay_buffer $::env(BALANCE_STEPS)]
puts "eco: after the clock balance"
report_corner_slack
report_stop_balance [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

swap_for_setup 20
report_corner_slack

add_shift_reset_hold
report_corner_slack

set added [repair_hold $margin 10 eco_hold]
report_corner_slack

# the edited and new nets routed again, with only the new cells moved
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend edited $net
    }
  }
}
route_edits [lsort -unique $edited] {_eco_|^eco_hold_} $::env(RESULTS)/5_3_eco_drc.rpt
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/5_3_eco.odb
