# Closure round on the extracted wires of the repair's routing. The repair
# chose its cells on the ECO's wires, and routing every net again moved
# slack and loads by a few ps and fF; here every net has its final extracted
# wire. A clock gate whose enable comes near setup takes one more delay
# buffer ahead of its clock pin where its registers leave room; no other
# clock net is edited. Hold cells that hold no longer needs come out of the
# paths near setup, and those that it still needs there swap to SLVT where
# hold keeps its margin at every corner. Nets near the slew or capacitance limit get a buffer
# at their driver, and so do slow drivers on paths near setup (a hold cell
# that drives a long wire); those paths swap to SLVT, and hold cells go in as
# in the ECO. Only the edited nets get new guides; every net is then routed
# again in detail.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/eco_procs.tcl
source $::env(FLOW_DIR)/top/repair_procs.tcl
source $::env(FLOW_DIR)/top/closure_procs.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
# the SLVT cells of the ECO and the repair, whose LEF the database holds
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [liberty_files $corner SLVT] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_4_repair.odb
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/5_4_repair.spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_flow_constraints
  }
}
report_reference_pins
puts "closure: before"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
start_route_edits

# The sign-off reads some paths a few ps worse than this session, so no
# path is left within CLOSURE_NEAR_SETUP (ps) of setup where a clock gate or
# a spare hold cell can give it more.
set delay_buffer [[ord::get_db] findMaster BUFx[lindex $::env(TREE_BUFFER_SIZES) 0]_ASAP7_75t_$primary_suffix]
lassign [delay_near_gates $::env(CLOSURE_NEAR_SETUP) $::env(ECO_HOLD_MARGIN) $::env(BALANCE_STEPS) $::env(STATIC_INPUTS) \
  $::env(PORT_SKEW_LIMIT) $::env(PORT_SKEW_MARGIN) $delay_buffer closure_gate] clock_edits delayed_gates
set delayed_registers {}
foreach gate $delayed_gates {
  lappend delayed_registers {*}[gate_registers $gate]
}
puts "closure: after the clock gates"
report_corner_slack

# Sinks that the balance left at the end of a long leaf net (the lockup
# latches of one tile read 73.6 ps at TT in sign-off, against 60) get a
# buffer of their own.
lappend clock_edits {*}[buffer_clock_sinks [clock_slew_pins $::env(CLOSURE_CLOCK_SLEW)] BUFx12_ASAP7_75t_L closure_clock]
puts "closure: after the clock sinks"
report_corner_slack

# The gates' delay buffers move the clock's mean, and a port register near
# the root can then fall more than the port skew limit before it (the west
# link register eb_in_flit[20] read 49.0 ps early at FF in a sign-off, against
# 47.15). Such a register gets a delay buffer of its own where the late side
# leaves room for it.
lappend clock_edits {*}[buffer_clock_sinks [early_port_pins $::env(STATIC_INPUTS) $::env(PORT_SKEW_LIMIT) \
  $::env(PORT_SKEW_EARLY_MARGIN) $::env(BALANCE_STEPS)] [$delay_buffer getName] closure_early]
puts "closure: after the early port registers"
report_corner_slack

# The repair put its hold cells in against a larger uncertainty under the
# clock gates that it moved, and some of them are spare on the final wires.
set spliced [remove_spare_hold_cells $::env(CLOSURE_NEAR_SETUP) $::env(ECO_HOLD_MARGIN)]
puts "closure: after the spare hold cells"
report_corner_slack

# Those that hold still needs give up what delay the SLVT flavour saves.
swap_kept_hold_cells $::env(CLOSURE_NEAR_SETUP) $::env(ECO_HOLD_MARGIN)
puts "closure: after the hold cells' swaps"
report_corner_slack

buffer_at_drivers [slew_pins $::env(REPAIR_SLEW_MARGIN)] BUFx4_ASAP7_75t_L closure_slew
buffer_at_drivers [capacitance_pins $::env(CLOSURE_CAP_MARGIN)] BUFx4_ASAP7_75t_L closure_cap
buffer_at_drivers [slow_path_pins $::env(CLOSURE_SETUP_MARGIN) $::env(CLOSURE_SLOW_SLEW)] BUFx4_ASAP7_75t_L closure_slow
puts "closure: after the buffers"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

swap_for_setup 20 $::env(CLOSURE_SETUP_MARGIN)
report_corner_slack

# The delayed gates' new clock nets have no extracted wire until they are
# routed, so their registers' hold is repaired against the repair stage's
# larger uncertainty.
if {[llength $delayed_registers]} {
  set_clock_uncertainty -hold $::env(REPAIR_HOISTED_HOLD_UNCERTAINTY) $delayed_registers
  puts "closure: [llength $delayed_registers] registers under delayed clock gates take $::env(REPAIR_HOISTED_HOLD_UNCERTAINTY) ps of hold uncertainty"
}
# The last hold cells keep setup's guard band, and those on paths near it
# swap to SLVT where hold allows, as above. (A third build's hold cell, put in
# here after the swaps against a floor of zero, left setup -3.3 ps at sign-off.)
add_shift_reset_hold
repair_hold $::env(ECO_HOLD_MARGIN) 10 closure_hold $::env(CLOSURE_SETUP_FLOOR)
if {[llength $delayed_registers]} {
  unset_clock_uncertainty -hold $delayed_registers
}
puts "closure: after hold"
report_corner_slack
swap_kept_hold_cells $::env(CLOSURE_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
puts "closure: after the new hold cells' swaps"
report_corner_slack

# Every edited signal net touches one of the new cells: a buffer's two nets,
# and a hold cell's input and output; the delayed gates' clock nets and the
# nets that took the removed hold cells' loads come on top.
set edited [concat $clock_edits $spliced]
foreach inst [$block getInsts] {
  if {![regexp {^closure_(slew|cap|slow|hold)_} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend edited $net
    }
  }
}
puts "closure: [llength [lsort -unique $edited]] nets edited"
route_edits [lsort -unique $edited] {^closure_(gate|clock|early|slew|cap|slow|hold)_} $::env(RESULTS)/5_5_closure_drc.rpt
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/5_5_closure.odb
