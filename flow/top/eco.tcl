source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/eco_procs.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [liberty_files $corner SLVT] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_2_eco_clock.odb
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/5_2_eco_clock.spef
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

proc flavour {master suffix} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base current] || $current eq $suffix} {
    return {}
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$suffix] 0]
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && ![string match HB* [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  return $cells
}


proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e6
  }
  return $slack
}

# threshold swaps for setup
# Every Vt of a cell has the same footprint and pins, so a swap needs no new
# routing. The resizer stops on SPEF parasitics alone, so the swaps are chosen
# from the extracted paths, LVT to SLVT on the cells of each failing path.
set swaps 0
for {set round 1} {$round <= 20} {incr round} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach cell [path_cells $path_end] {
      lappend names [get_full_name $cell]
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set faster [flavour $master SL]
    if {[llength $faster] && [string match *_L $master] && ![string match ICG* $master]} {
      replace_cell $cell $faster
      incr changed
    }
  }
  incr swaps $changed
  if {!$changed} break
}
puts "eco: $swaps cells swapped to SLVT for setup"

# hold cells at the failing endpoints
# Each endpoint short of the margin at either corner gets one more delay cell
# ahead of its pin in a round, the least whose delay at SS covers the
# shortfall, and keeps it only where setup still holds there.
proc hold_cell {shortfall} {
  foreach {cell delay} $::env(ECO_HOLD_CELLS) {
    if {$delay >= $shortfall} {
      return $cell
    }
  }
  return $cell
}

set added {}
set refused {}
for {set round 1} {$round <= 6} {incr round} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $refused $pin]} {
      dict set endpoints $pin [expr {$margin - [get_property $path_end slack]}]
    }
  }
  if {![dict size $endpoints]} break
  set inserted 0
  dict for {pin shortfall} $endpoints {
    set sta_pin [get_pins $pin]
    set net [get_full_name [get_nets -of_objects $sta_pin]]
    set box [[sta::sta_to_db_pin $sta_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name eco_hold_[llength $added]
    insert_buffer -buffer_cell [hold_cell $shortfall] -net $net -load_pins [list $sta_pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    lappend added $name
    incr inserted
  }
  foreach pin [dict keys $endpoints] {
    if {[pin_slack [get_pins $pin] max] < 0} {
      set buffer [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
      set buffer [$buffer getInst]
      dict set refused $pin 1
      set added [lsearch -all -inline -not -exact $added [$buffer getName]]
      splice_out $buffer
    }
  }
  puts "eco: hold round $round, $inserted cells inserted, [dict size $refused] endpoints refused for setup"
}
puts "eco: [llength $added] hold cells inserted"
foreach pin [dict keys $refused] {
  puts "eco: hold left at $pin, hold [format %.1f [pin_slack [get_pins $pin] min]] setup [format %.1f [pin_slack [get_pins $pin] max]] ps"
}
report_corner_slack

# the new cells legalized with every other cell held, and their nets routed
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
place_new_cells {eco_hold_*}
set edited {}
foreach name $added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend edited $net
    }
  }
}
foreach net [lsort -unique $edited] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::env(RESULTS)/5_3_eco_drc.rpt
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

write_db $::env(RESULTS)/5_3_eco.odb
