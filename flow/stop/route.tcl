source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/stop/reports.tcl

read_cell_libraries $::env(TIMING_CORNERS)
read_db $::env(RESULTS)/3_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
keep_out_cells
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# global route
# M1 carries the cell pins and rails, and the kit's rules let wires only land on it, so signals
# start on M2.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $::env(RESULTS)/5_route_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
puts "global route: no overflow"

# repair on global-route parasitics
estimate_parasitics -global_routing
report_corner_slack
repair_design -slew_margin $::env(DESIGN_RULE_MARGIN) -cap_margin $::env(DESIGN_RULE_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Legalizing the repair's buffers and rerouting their nets took back most of what one round gained
# (+10.5 ps repaired, -61.7 ps after the reroute), so repair repeats on the rerouted nets. A design
# rule repair inside the rounds sent the link buffers' gate enables from +5 to -163 ps over three
# reroutes (run stop-route-9), so slew and capacitance are repaired once, 20% inside their limits,
# ahead of the rounds.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "repair round %d: setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
}

check_placement -verbose
global_connect
check_supply_pins
estimate_parasitics -global_routing
report_corner_slack
report_clock_tree ring_clk scan_en

# detailed route
set drc_report $::env(RESULTS)/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
puts "detailed route: [route_violations $drc_report] violations"

# ASAP7's technology LEF has no antenna rules, so this only confirms that there is nothing to repair
if {[check_antennas -report_file $::env(RESULTS)/5_route_antennas.rpt]} {
  error "antenna violations after detailed routing"
}

if {![design_is_routed]} {
  error "some nets are not routed"
}
report_design_area

write_db $::env(RESULTS)/5_route.odb
