source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/reports.tcl

read_cell_libraries $::env(PLACE_CORNERS)
foreach corner $::env(PLACE_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/2_2_pdn.odb
read_flow_constraints
set_wire_parasitics
keep_out_cells

set db [ord::get_db]
set block [ord::get_db_block]

# Global placement runs without its timing mode, whose repair pass stopped on
# this design with RSZ-2008 (wire step options empty); repair after it closes
# timing instead.
global_placement -density $::env(PLACE_DENSITY)

# port buffers; the clocks get their root buffers from the tree
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design
repair_timing -setup

# Repair puts buffers along the fabric bus over the stops, where no row is:
# the legalizer may move them half a stop's height, into the horizontal channel.
legalize -max_displacement {150 45}
# No mirroring pass in the top's stages: the detailed placer's pass takes its
# nets in the order of their memory addresses, so two builds of one input
# flipped different registers and parted from there (Rebuilds of the top).
check_placement -verbose

global_connect
check_supply_pins
check_constraints

# figures: cells, port buffers, utilization over the free rows, slack per clock at SS
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inside [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$inside && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr port_buffers
    }
  }
}
puts "port buffers: $port_buffers"
report_cell_figures

estimate_parasitics -placement
report_clock_slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/2_place.odb

# overflow estimate from a global route that is not kept; the clock nets wait for their trees
utl::teeStringBegin
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(RESULTS)/2_place_congestion.rpt
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> capacity demand usage horizontal vertical overflow]} {
  error "no congestion report from global_route"
}
puts "overflow: $overflow tracks over capacity in all, routing usage $usage%"
