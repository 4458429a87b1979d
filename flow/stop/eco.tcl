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

# port registers' clock arrival against the mean of all registers
# The same registers as the flow's clock tree report: those on a path from an input other than
# scan_en, or to an output.
set port_registers {}
set skew_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq "scan_en"} continue
  set port
}]
foreach pin [concat [get_fanout -from $skew_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_registers [file dirname [get_full_name $pin]] 1
}

# each port register's clock offset from the mean (ps, signed), the largest over the corners, and
# the farthest register as {offset name corner}
proc port_offsets {port_registers} {
  set clock_pins [dict get [::clock_arrival::latencies] ring_clk]
  set arrivals {}
  dict for {pin corners} $clock_pins {
    dict set arrivals [file dirname [get_full_name $pin]] $corners
  }
  set offsets {}
  set worst [list 0.0 {} {}]
  foreach corner [dict keys [lindex [dict values $arrivals] 0]] {
    set times [lmap {name corners} $arrivals {dict get $corners $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach name [dict keys $port_registers] {
      if {![dict exists $arrivals $name]} continue
      set offset [sta::time_sta_ui [expr {[dict get $arrivals $name $corner] - $mean}]]
      if {![dict exists $offsets $name] || abs($offset) > abs([dict get $offsets $name])} {
        dict set offsets $name $offset
      }
      if {abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset $name $corner]
      }
    }
  }
  return [list $offsets $worst]
}

proc worst_port_offset {port_registers} {
  return [lindex [port_offsets $port_registers] 1]
}

set skew_worst [worst_port_offset $port_registers]
puts [format "eco: port register clock %.1f ps from the mean at %s (%s)" {*}$skew_worst]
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
if {abs([lindex $skew_worst 0]) > $::env(ECO_PORT_SKEW)} {
  set clean 0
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

# clock cells of the port registers farthest from the mean
# A tree net that the router takes partly onto M3 can put a branch 20 ps later on the extracted
# wires than on the placement estimate (run stop-route-14, 49.4 ps at SS against sign-off's 47.15).
# The clock cells on the path to the farthest port register swap threshold voltage, the leaf first:
# to a faster flavour for a late register, a slower one for an early register. Each swap keeps
# the same footprint and pins, and stays only where the farthest offset shrinks and setup and hold
# keep their worst slack or the ECO margins.
proc clock_cells_to {register} {
  set cells {}
  set pin [get_pins $register/CLK]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    } elseif {[string match ICG* $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      break
    }
    lappend cells $cell
  }
  return $cells
}

# worst setup and hold slack over the scenes (ps), from the worst paths, as the path reports read
# them: after the swaps above, the scenes' worst-slack figure read -1136 ps at SS where the worst
# reported path kept +11.4 ps (run stop-route-14)
proc worst_slacks {} {
  set figures {}
  foreach side {max min} {
    set worst 1e6
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    lappend figures $worst
  }
  return $figures
}

set clock_faster {R L L SL SL SL}
set clock_slower {SL L L R R R}
set skew_swaps 0
set tried {}
for {set round 1} {$round <= 200 && abs([lindex $skew_worst 0]) > $::env(ECO_PORT_SKEW)} {incr round} {
  lassign $skew_worst offset register corner
  lassign [worst_slacks] setup_before hold_before
  set swapped 0
  foreach cell [clock_cells_to $register] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $tried $name $master] || ![regexp {_(R|L|SL)$} $master -> current]} continue
    dict set tried $name $master 1
    set target [dict get [expr {$offset > 0 ? $clock_faster : $clock_slower}] $current]
    if {$target eq $current} continue
    set other [flavour $master $target]
    if {![llength $other]} continue
    replace_cell $cell $other
    lassign [worst_slacks] setup_after hold_after
    lassign [port_offsets $port_registers] new_offsets new_worst
    if {abs([dict get $new_offsets $register]) >= abs($offset) || abs([lindex $new_worst 0]) > abs($offset) ||
        $setup_after < min($setup_before, $::env(ECO_SETUP_MARGIN)) ||
        $hold_after < min($hold_before, $::env(ECO_HOLD_MARGIN))} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts [format "eco: %s to %s for %s, %.1f ps from the mean at %s, now %.1f ps at %s" $name \
      [get_name $other] $register $offset $corner [lindex $new_worst 0] [lindex $new_worst 2]]
    set skew_worst $new_worst
    incr skew_swaps
    set swapped 1
    break
  }
  if {!$swapped} {
    puts "eco: no clock cell on the path to $register left to swap"
    break
  }
}
puts "eco: $skew_swaps clock cells swapped for port skew"
puts [format "eco: port register clock %.1f ps from the mean at %s (%s)" {*}$skew_worst]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack
report_port_slack_against_signoff $offsets

report_design_area
write_db $::env(RESULTS)/5_2_eco.odb
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
