# Repair on the extracted wires of the ECO's routing. The ECO chose its hold
# cells while its new clock-balance nets had no parasitics yet, and those
# nets came out of extraction later than it read them; here every clock net
# has its extracted wire. The stop taps are set again against the registers
# beside the stops. Clock gates whose enable misses setup take delay
# buffers from under them, or new ones where too few stand under them, nets
# near the slew limit get a buffer at their driver, setup paths swap to SLVT,
# and hold cells go in as in the ECO. Only the edited nets get new guides;
# every net is then routed again in detail.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/eco_procs.tcl
source $::env(FLOW_DIR)/top/repair_procs.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
# the ECO's SLVT cells, whose LEF the database holds
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [liberty_files $corner SLVT] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_3_eco.odb
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/5_3_eco.spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_flow_constraints
  }
}
report_reference_pins
puts "repair: before"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
start_route_edits

set delay_buffer [[ord::get_db] findMaster BUFx[lindex $::env(TREE_BUFFER_SIZES) 0]_ASAP7_75t_$primary_suffix]
set edited {}
set serial 0

# The stop taps once more, on the ECO's extracted wires. The ECO set them
# while its new clock-balance chains had no parasitics, and extraction then
# put the registers beside the stops 5 to 30 ps later than it read them
# (run top-route-18), which the project's flat timing check judges as link
# skew.
lappend edited {*}[balance_taps $delay_buffer $::env(BALANCE_STEPS) repair]
puts "repair: after the stop taps"
report_corner_slack
set hoisted {}
foreach gate [failing_gate_enables] {
  set nets [hoist_gate_delays $gate $::env(REPAIR_GATE_DELAYS) $delay_buffer ring_clk_repair_[incr serial]]
  if {[llength $nets]} {
    lappend hoisted $gate
  }
  lappend edited {*}$nets
}
# A gate that misses only after the first moves takes its own buffers first:
# moving them keeps its registers' arrival, so port skew does not cap it (a
# mesh port gate missed by 10.5 ps at sign-off on top-route-20 for want of it).
foreach gate [failing_gate_enables] {
  if {$gate ni $hoisted} {
    set nets [hoist_gate_delays $gate $::env(REPAIR_GATE_DELAYS) $delay_buffer ring_clk_repair_[incr serial]]
    if {[llength $nets]} {
      lappend hoisted $gate
    }
    lappend edited {*}$nets
  }
  set nets [delay_gate $gate $::env(REPAIR_GATE_ADDED) $::env(BALANCE_STEPS) $::env(STATIC_INPUTS) \
    $::env(PORT_SKEW_LIMIT) $::env(PORT_SKEW_MARGIN) $delay_buffer \
    ring_clk_repair_[incr serial]]
  if {[llength $nets]} {
    lappend hoisted $gate
  }
  lappend edited {*}$nets
}
puts "repair: after the clock gates"
report_corner_slack

# The moved buffers' nets and the merged nets under the gates have no
# extracted wire until they are routed, so those registers' clocks read early
# here. Their hold is repaired against a larger uncertainty, which the final
# timing gives back (a 9 ps miss at FF under the mesh port's output gate).
set hoisted_registers {}
foreach gate $hoisted {
  lappend hoisted_registers {*}[gate_registers $gate]
}
if {[llength $hoisted_registers]} {
  set_clock_uncertainty -hold $::env(REPAIR_HOISTED_HOLD_UNCERTAINTY) $hoisted_registers
  puts "repair: [llength $hoisted_registers] registers under moved clock gates take $::env(REPAIR_HOISTED_HOLD_UNCERTAINTY) ps of hold uncertainty"
}

lappend edited {*}[repair_slew $::env(REPAIR_SLEW_MARGIN) repair_slew]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Sign-off times each corner in a session of its own, so its port delays
# count from the register nearest that corner's mean arrival, a few ps from
# the one chosen here for both corners.
swap_for_setup 20 $::env(REPAIR_SETUP_MARGIN)
report_corner_slack

add_shift_reset_hold
set added [repair_hold $::env(ECO_HOLD_MARGIN) 10 repair_hold]
if {[llength $hoisted_registers]} {
  unset_clock_uncertainty -hold $hoisted_registers
}
report_corner_slack

foreach inst [concat $added [lmap inst [$block getInsts] {expr {[string match repair_slew_* [$inst getName]] ? $inst : [continue]}}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend edited $net
    }
  }
}
route_edits [lsort -unique $edited] {^(ring_clk_repair|repair_hold|repair_slew)_|_delay_repair_} $::env(RESULTS)/5_4_repair_drc.rpt
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/5_4_repair.odb
