source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/stop/reports.tcl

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

# a tile that meets timing and the design rules on its routed wires goes through unchanged
set clean 1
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
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count 500 -endpoint_path_count 1] {
    foreach cell [path_cells $path_end] {
      lappend names [get_full_name $cell]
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
for {set round 1} {$round <= 20} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 500 \
      -endpoint_path_count 1] {
    set capture [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    lappend candidates [concat $capture [lmap cell [lreverse [path_cells $path_end]] {get_full_name $cell}]]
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
      if {$setup_slack < $::env(SETUP_MARGIN)} {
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
report_corner_slack

report_design_area
write_db $::env(RESULTS)/5_2_eco.odb
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
