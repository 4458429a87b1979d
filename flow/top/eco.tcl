source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_route.odb
set spef $::env(RESULTS)/5_2_route.spef
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_flow_constraints
  }
}
report_reference_pins

set block [ord::get_db_block]
set stops [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set stop_taps [lmap inst [$block getInsts] {expr {[regexp {^stop_clock_tap_\d+$} [$inst getName]] ? $inst : [continue]}}]
set delay_buffer [[ord::get_db] findMaster BUFx[lindex $::env(TREE_BUFFER_SIZES) 0]_ASAP7_75t_$primary_suffix]
set step [lindex $::env(BALANCE_STEPS) 1]
set insertion [stop_insertion_delay $::env(STOP_LIB_[lindex $::env(TIMING_CORNERS) 0])]
report_corner_slack
report_stop_balance $stops

# Stop taps on the routed wires. The trunks' long wires read slower from the
# global route than they extract, while the taps' delay chains are cells, so
# a tap balanced on the global route comes out late. Each tap loses or gains
# whole delay buffers of its chain until its stops' registers meet the top's
# mean arrival again.
set corner [lindex [sta::scenes] 0]
set target [lindex [dict get [register_arrivals ring_clk] $corner] 0]
set changes {}
foreach tap $stop_taps {
  dict set changes $tap [expr {round(($target - [tap_arrival $tap] - $insertion) / $step)}]
}
set edited {}
dict for {tap count} $changes {
  foreach delay [lrange [tap_delays $tap] 0 [expr {-$count - 1}]] {
    set output [[$delay findITerm Y] getNet]
    set input [[$delay findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $delay} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    lappend edited $input
  }
  if {$count > 0} {
    set input [$tap findITerm A]
    lappend edited [$input getNet]
    delay_pins [list $input] $count $delay_buffer [$tap getName]_delay_eco
    lappend edited [$input getNet]
  }
  puts "[$tap getName]: [expr {$count > 0 ? "+$count" : $count}] delay buffers"
}

# the edited nets routed again
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Only the new buffers move: every other cell is held while they are legalized.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_delay_eco* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $edited] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::env(RESULTS)/5_2_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "detailed route: $violations violations"
if {![design_is_routed]} {
  error "some nets are not routed"
}
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/5_2_eco.odb
