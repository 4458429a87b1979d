source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/reports.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_1_balance.odb
set_wire_parasitics
keep_out_cells
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# global route
# M1 carries the cell pins and rails, so signals start on M2; M8 and M9 carry
# power alone.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $::env(RESULTS)/5_route_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
puts "global route: no overflow"

# Repair on global-route parasitics. The SDC is read once they are estimated,
# since it picks the register nearest the mean arrival as it is read.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_flow_constraints
report_reference_pins
report_corner_slack
repair_design -slew_margin $::env(DESIGN_RULE_MARGIN) -cap_margin $::env(DESIGN_RULE_MARGIN)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $congestion_report

# Hold is left to the ECO on the extracted wires. On global-route parasitics
# the trunks read slower than extracted, and hold buffers placed here went to
# registers that came out late, such as the ring's reset synchronizer (200 ps
# after the mean), and cost setup where the clock came out early.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $congestion_report

check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_cell_figures
report_corner_slack

# detailed route
set drc_report $::env(RESULTS)/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations"

# ASAP7's technology LEF has no antenna rules, so this only confirms that there is nothing to repair
if {[check_antennas -report_file $::env(RESULTS)/5_route_antennas.rpt]} {
  error "antenna violations after detailed routing"
}
if {![design_is_routed]} {
  error "some nets are not routed"
}

write_db $::env(RESULTS)/5_route.odb
