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

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e6
  }
  return $slack
}

# hold cells at the failing endpoints, in the functional mode and on the
# reset pins in shift
# Each endpoint short of the margin at either corner gets one more delay cell
# ahead of its pin in a round, the least whose delay at SS covers the
# shortfall, and keeps it only where setup still holds there.
proc hold_cell {shortfall largest} {
  set index 0
  foreach {cell delay} $::env(ECO_HOLD_CELLS) {
    if {$delay >= $shortfall || $index >= $largest} break
    incr index
  }
  return $index
}

add_shift_reset_hold
report_corner_slack

# A stop's input pin loads a hold cell with up to 8 fF, which made the
# smallest cost 80 ps of setup there, so the cell goes ahead of the buffer
# that drives the pin alone.
proc hold_target {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {![[[$db_pin getInst] getMaster] isBlock]} {
    return $pin
  }
  set net [$db_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return $pin
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return $pin
  }
  return [get_pins [$inst getName]/A]
}

# A cell that costs an endpoint its setup is taken out again, and the
# endpoint tries the next smaller cell in the following round.
set largest {}
set refused {}
set serial 0
set last [expr {[llength $::env(ECO_HOLD_CELLS)] / 2 - 1}]
for {set round 1} {$round <= 10} {incr round} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $refused $pin]} {
      dict set endpoints $pin [expr {$margin - [get_property $path_end slack]}]
    }
  }
  if {![dict size $endpoints]} break
  set inserted 0
  set chosen {}
  set targets {}
  dict for {pin shortfall} $endpoints {
    set sta_pin [hold_target [get_pins $pin]]
    dict set targets $pin $sta_pin
    set net [get_full_name [get_nets -of_objects $sta_pin]]
    set box [[sta::sta_to_db_pin $sta_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set index [hold_cell $shortfall [expr {[dict exists $largest $pin] ? [dict get $largest $pin] : $last}]]
    dict set chosen $pin $index
    set name eco_hold_[incr serial]
    insert_buffer -buffer_cell [lindex $::env(ECO_HOLD_CELLS) [expr {2 * $index}]] -net $net -load_pins [list $sta_pin] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  foreach pin [dict keys $endpoints] {
    if {[pin_slack [get_pins $pin] max] < 0} {
      set buffer [[[sta::sta_to_db_pin [dict get $targets $pin]] getNet] getFirstOutput]
      set buffer [$buffer getInst]
      splice_out $buffer
      set index [dict get $chosen $pin]
      if {$index == 0} {
        dict set refused $pin 1
      } else {
        dict set largest $pin [expr {$index - 1}]
      }
    }
  }
  puts "eco: hold round $round, $inserted cells inserted, [dict size $refused] endpoints refused for setup"
}
# insert_buffer appends a number to the names that it is given
set added [lmap inst [$block getInsts] {expr {[string match eco_hold_* [$inst getName]] ? $inst : [continue]}}]
puts "eco: [llength $added] hold cells inserted"
foreach pin [dict keys $refused] {
  puts "eco: hold left at $pin, hold [format %.1f [pin_slack [get_pins $pin] min]] setup [format %.1f [pin_slack [get_pins $pin] max]] ps"
}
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
