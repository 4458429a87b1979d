source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/stop/reports.tcl
source $::env(FLOW_DIR)/stop/reference.tcl

read_cell_libraries $::env(TIMING_CORNERS)
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_wire_parasitics
keep_out_cells
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

set block [ord::get_db_block]

# parasitics extracted from the routed wires, in a session of its own (extract.tcl)
# Global-route estimates read the combine loop up to 80 ps short of the extracted figure, because
# its wide select nets climb to M4 and M5 over the bit slices. Repair here sees the real wires.
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $::env(RESULTS)/5_2_eco.spef
}
report_corner_slack
set offsets [reference_offsets ring_clk]
report_port_slack_against_signoff $offsets
set later 0.0
set earlier 0.0
dict for {name offset} $offsets {
  set later [expr {max($later, -$offset)}]
  set earlier [expr {max($earlier, $offset)}]
}

# a tile that meets timing and the design rules on its routed wires goes through unchanged
set clean 1
dict for {name slack} [port_slack_against_signoff $offsets] {
  lassign $slack input_setup output_hold input_hold output_setup
  foreach value [list $input_setup $output_setup] {
    if {$value ne "INF" && $value < $::env(ECO_SETUP_MARGIN)} {
      set clean 0
    }
  }
  foreach value [list $output_hold $input_hold] {
    if {$value ne "INF" && $value < $::env(ECO_HOLD_MARGIN)} {
      set clean 0
    }
  }
}
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < $::env(ECO_SETUP_MARGIN) ||
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $::env(ECO_HOLD_MARGIN)} {
    set clean 0
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set design_rules [sta::redirect_string_end]
if {[regexp {VIOLATED} $design_rules]} {
  puts $design_rules
  set clean 0
}
if {$clean} {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS)/5_2_eco.odb
  exit
}

# threshold swaps on the routed wires
# Every Vt of a cell has the same footprint and pins, so a swap needs no new routing. The resizer
# stopped on SPEF parasitics alone (signal 11 in repair_timing), so the swaps are chosen here from
# the extracted paths: faster cells on setup paths, slower ones on hold paths where setup allows.
proc flavour {master suffix} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base current]} {
    return {}
  }
  if {$current eq $suffix} {
    return {}
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$suffix]
  if {![llength $cells]} {
    return {}
  }
  return [lindex $cells 0]
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} {
      lappend cells $cell
    }
  }
  return $cells
}

# A swap invalidates the paths found before it, so each round takes the names first.
set swaps 0
for {set round 1} {$round <= 20} {incr round} {
  set names {}
  foreach query [list [list -slack_max $::env(ECO_SETUP_MARGIN)] \
      [list -from [all_inputs -no_clocks] -slack_max [expr {$::env(ECO_SETUP_MARGIN) + $later}]] \
      [list -to [all_outputs] -slack_max [expr {$::env(ECO_SETUP_MARGIN) + $earlier}]]] {
    foreach path_end [find_timing_paths -path_delay max {*}$query -group_path_count 500 -endpoint_path_count 1] {
      foreach cell [path_cells $path_end] {
        lappend names [get_full_name $cell]
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set faster [flavour $master SL]
    if {[llength $faster] && [string match *_L $master]} {
      replace_cell $cell $faster
      incr changed
    }
  }
  incr swaps $changed
  if {!$changed} break
}
puts "eco: $swaps cells swapped to SLVT for setup"

# A capture flop counts too: an RVT scan flop reads 5 ps more hold slack at SS than an LVT one, where
# an input path holds a single buffer. The stage aims at a few ps above zero, since sign-off's own
# extraction read hold up to 5 ps worse than the flow's.
set slower_of {SL L L R}
set hold_swaps 0
set input_cone {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -flat -only_cells] {
  dict set input_cone [get_full_name $cell] 1
}
for {set round 1} {$round <= 20} {incr round} {
  set candidates {}
  foreach query [list [list -slack_max $::env(ECO_HOLD_MARGIN)] \
      [list -to [all_outputs] -slack_max [expr {$::env(ECO_HOLD_MARGIN) + $later}]] \
      [list -from [all_inputs -no_clocks] -slack_max [expr {$::env(ECO_HOLD_MARGIN) + $earlier}]]] {
    foreach path_end [find_timing_paths -path_delay min {*}$query -group_path_count 500 -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      set capture [get_cells -quiet -of_objects $endpoint]
      set names [lmap cell [lreverse [path_cells $path_end]] {get_full_name $cell}]
      if {[llength $capture]} {
        set names [concat [get_full_name $capture] $names]
      }
      lappend candidates $names
    }
  }
  set changed 0
  set tried {}
  foreach names $candidates {
    foreach name $names {
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {_(L|SL)$} $master -> current] || [string match ICG* $master]} continue
      set slower [flavour $master [dict get $slower_of $current]]
      if {![llength $slower]} continue
      replace_cell $cell $slower
      set setup_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} continue
        set slack
      }]]
      if {$setup_slack < $::env(SETUP_MARGIN) + ([dict exists $input_cone $name] ? $later : 0.0)} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr changed
      break
    }
  }
  incr hold_swaps $changed
  if {!$changed} break
}
puts "eco: $hold_swaps cells swapped to a slower Vt for hold"

# A hold cell that drives a long net can break the slew limit on the extracted wires (416 ps against
# 320 in run stop-route-7), and so can a scan enable tree buffer (331 ps in run stop-route-13). The
# driver's SLVT flavour has a faster edge, so it swaps where hold keeps the margin through it.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_swaps 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_ASAP7_75t_(L|R)$} $master]} continue
    set faster [flavour $master SL]
    if {![llength $faster]} continue
    replace_cell $cell $faster
    set hold_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_min]
      if {$slack eq "INF" || $slack eq ""} continue
      set slack
    }]]
    if {$hold_slack < $::env(ECO_HOLD_MARGIN)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      puts "eco: [get_full_name $cell] drives a slew violation, and its SLVT swap would leave hold at [format %.1f $hold_slack] ps"
      continue
    }
    incr slew_swaps
  }
}
puts "eco: $slew_swaps drivers swapped to SLVT for slew"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack
report_port_slack_against_signoff $offsets

report_design_area
write_db $::env(RESULTS)/5_2_eco.odb
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
