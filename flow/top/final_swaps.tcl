# Threshold swaps on the final wires. Every post-route stage routes every net
# again, and the last routing (the flat hold stage's) took setup at SS from
# +4.4 ps on its estimate to +0.4 ps in the final report, which sign-off, one
# corner a session and counting port delays from the register nearest that
# corner's mean alone, read as -2.4 ps (run top-route-18). Cells on the paths
# within FINAL_SETUP_MARGIN (ps) of setup swap to a faster flavour of the
# same footprint and pins, so no wire changes and the final SPEF stays
# valid: hold cells by the closure's rule, other cells to SLVT. A swap is
# kept only where the worst hold path through the cell keeps
# FINAL_HOLD_MARGIN (ps) at every corner. The database, DEF and netlist of
# the final stage are written again with the swaps.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl
source $::env(FLOW_DIR)/top/eco_procs.tcl
source $::env(FLOW_DIR)/top/closure_procs.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [liberty_files $corner SLVT] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/6_final_fill.odb
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_flow_constraints
  }
}
puts "final swaps: before"
report_corner_slack

# the worst hold slack (ps) of the paths through any output of a cell, at one corner
proc hold_through_outputs {name scene} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach path_end [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}

# Logic cells (neither hold cells, clock gates nor cells that drive a clock)
# on the paths within margin of setup, worst path first, swap to SLVT where
# hold keeps its margin at every corner through the cell. Returns the count
# kept.
proc swap_logic_near_setup {margin hold_margin} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set name [get_full_name $cell]
      if {![dict exists $candidates $name]} {
        dict set candidates $name [get_property $path_end slack]
      }
    }
  }
  set kept 0
  foreach {name slack} [lsort -stride 2 -index 1 -real $candidates] {
    set cell [get_cells $name]
    set slow [get_property $cell ref_name]
    if {[string match HB* $slow]} continue
    set fast [faster_flavour $slow]
    if {![llength $fast] || [drives_clock $cell]} continue
    set before [pin_slack [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] max]
    replace_cell $cell $fast
    set holds {}
    set fits 1
    foreach scene [sta::scenes] {
      set hold [hold_through_outputs $name $scene]
      lappend holds [format "%s %.1f" $scene $hold]
      if {$hold < $hold_margin} {
        set fits 0
      }
    }
    set after [pin_slack [lindex [get_pins -of_objects $cell -filter "direction == output"] 0] max]
    set line [format "%s (%s) setup %.1f to %.1f ps, hold %s ps" $name $slow $before $after [join $holds ", "]]
    if {$fits} {
      puts "final swaps: $line, swapped to SLVT"
      incr kept
    } else {
      puts "final swaps: $line, undone"
      replace_cell $cell [lindex [get_lib_cells */$slow] 0]
    }
  }
  return $kept
}

set margin $::env(FINAL_SETUP_MARGIN)
set hold_margin $::env(FINAL_HOLD_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set hold_cells [swap_kept_hold_cells $margin $hold_margin]
  set logic [swap_logic_near_setup $margin $hold_margin]
  puts "final swaps: round $round, $hold_cells hold cells and $logic other cells swapped"
  report_corner_slack
  if {!($hold_cells + $logic)} break
}

set block [ord::get_db_block]
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_masters [$master getName]
  }
}
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(RESULTS)/6_final.v

# This session reads setup of -1000 ps and more once cells are swapped, as
# the ECO and closure sessions do after their edits, so the written
# database is timed in a session of its own (flow/top/final_report.tcl).
puts "final swaps: written"
report_cell_figures
