source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl
source $::env(FLOW_DIR)/top/chains.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/3_scan.odb
read_flow_constraints
set_wire_parasitics
keep_out_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffers {}
foreach size $::env(TREE_BUFFER_SIZES) {
  lappend tree_buffers BUFx${size}_ASAP7_75t_$primary_suffix
}
set strong_buffer [$db findMaster [lindex $tree_buffers end]]
set delay_buffer [$db findMaster [lindex $tree_buffers 0]]

# The stops leave the ring clock while the register trees are built, so that
# the tree builder neither buffers their pins nor balances against them.
set stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend stops $inst
    [$inst findITerm ring_clk] disconnect
  }
}

# The clock gates are swapped for a stronger LVT gate: the wrapper's ICGx1 RVT
# drove the root of its 160-register subtree with 80 to 90 ps of slew and
# added 60 to 90 ps of latency.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# A trunk for each clock along the middle of the horizontal channel, with a
# tap at the west region, at each gap between stop columns and at the east
# region, and local trees under the taps and the clock gates.
lassign [build_spine [[$block findBTerm ring_clk] getNet] $stops $strong_buffer] ring_taps ring_nodes middle_y
lassign [build_spine [[$block findBTerm fabric_clk] getNet] $stops $strong_buffer] fabric_taps fabric_nodes
set roots [lmap net [concat $ring_taps $fabric_taps $gated_nets] {$net getName}]
clock_tree_synthesis -clk_nets [join $roots " "] -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(TREE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TREE_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none
legalize

# every register branch delayed toward the latest
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {ring_clk fabric_clk} {
  balance_register_tree $clock $delay_buffer $::env(BALANCE_STEPS) balance
}
legalize
estimate_parasitics -placement

# stop taps off the ring trunk, each delayed until its stops' registers meet
# the top's mean arrival
set insertion [stop_insertion_delay $::env(STOP_LIB_[lindex $::env(TIMING_CORNERS) 0])]
puts [format "stop insertion delay from the views: %.1f ps" $insertion]
set stop_taps [build_stop_taps $stops $ring_nodes $middle_y $strong_buffer]
legalize
estimate_parasitics -placement
balance_stop_taps $stop_taps $insertion $delay_buffer [lindex $::env(BALANCE_STEPS) 1] tree
legalize

# scan chains walked again by clock leaf
reorder_chains_by_leaf [llength [get_ports scan_in*]] [synchronizer_pairs]

# Port delays now count from the mean arrival of the built trees. The SDC is
# read with the wires estimated, since it picks the register nearest the mean
# as it is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_reference_pins

lock_clock_cells

# repair at both corners
# The HB delay cells are freed for hold, which the kit's flow bars with the
# other xp sizes, so that a short scan or input path takes one cell instead of
# a chain of buffers.
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
legalize

# legalizing moves neighbours, so a second round repairs what that cost
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
legalize
check_placement -verbose

global_connect
check_supply_pins
check_constraints

estimate_parasitics -placement
report_cell_figures
report_corner_slack
report_stop_balance $stops
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes [lindex $::env(TIMING_CORNERS) end]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/4_cts.odb
