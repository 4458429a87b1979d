source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/regions.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/chains.tcl

read_cell_libraries $::env(PLACE_CORNERS)
foreach corner $::env(PLACE_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/2_place.odb
read_flow_constraints
set_wire_parasitics
keep_out_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_dbu [expr {round($row_height * $dbu)}]
set middle_y [expr {[[$block getDieArea] yMax] / 2}]

# stops and their columns, west to east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_stop(\d)$} [$inst getName] -> id]} {
    dict set stops $id $inst
  }
}
set columns {}
foreach id {0 1 2 3} {
  set box [[dict get $stops $id] getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}

# clock port of a register, back through its clock gate
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "no clock port found for [$inst getName]"
}

# Registers by domain. A synchronizer's first stage is followed at once by
# its second, so that its output feeds no other register.
set ring {}
set fabric {}
set second_stage [synchronizer_pairs]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_port $inst]
  }
}
set followers [dict values $second_stage]
dict for {inst port} $domain {
  if {$inst in $followers} continue
  switch $port {
    ring_clk {lappend ring $inst}
    fabric_clk {lappend fabric $inst}
    default {error "[$inst getName] is clocked by $port"}
  }
}
set counts {ring_clk 0 fabric_clk 0}
dict for {inst port} $domain {
  dict incr counts $port
}
puts "scan registers: [dict get $counts ring_clk] ring, [dict get $counts fabric_clk] fabric, [llength $followers] synchronizers kept in order"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers in bands along one axis, each band walked the other way from the
# last, so that a chain's segment runs like a plough.
proc snake {insts axis band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    if {$axis eq "y"} {
      lappend keyed [list $inst [expr {$y / $band}] $x]
    } else {
      lappend keyed [list $inst [expr {$x / $band}] $y]
    }
  }
  set order {}
  set forward 1
  set bands {}
  foreach item $keyed {
    dict lappend bands [lindex $item 1] $item
  }
  foreach key [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 2 [dict get $bands $key]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend order [lindex $item 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Ring registers by their place on the chains' path: the west region, the
# channel between two columns, or the east region, and the row's half. A
# register over a column goes to the nearer gap.
proc ring_slot {inst} {
  global columns middle_y
  lassign [centre $inst] x y
  set half [expr {$y < $middle_y ? "lower" : "upper"}]
  set gap 0
  foreach column $columns {
    lassign $column west east
    if {$x >= $east} {
      incr gap
    } elseif {$x >= $west} {
      if {$x - $west >= $east - $x} {
        incr gap
      }
      break
    } else {
      break
    }
  }
  if {$gap == 0} {
    return west_$half
  } elseif {$gap == 4} {
    return east
  }
  return channel[expr {$gap - 1}]_$half
}
set slots {}
foreach inst $ring {
  dict lappend slots [ring_slot $inst] $inst
}

# Each slot is cut into one band per chain, across the chains' direction of
# travel: by height in the channels and end regions.
set chains [expr {[llength [get_ports scan_in*]] - 1}]
set band [expr {4 * $row_dbu}]
dict for {slot insts} $slots {
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set per_chain [expr {double([llength $sorted]) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    set members [lmap item [lrange $sorted $first $last] {lindex $item 0}]
    dict set segments $slot $chain [snake $members y $band]
  }
}

# path of every ring chain: west, the lower row west to east, the east
# region, the upper row east to west, west again
set path {west_lower 0 channel0_lower 1 channel1_lower 2 channel2_lower 3 east
          4 channel2_upper 5 channel1_upper 6 channel0_upper 7 west_upper}

set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary_suffix]
set buffer_master [$db findMaster $port_buffer_cell]
set ring_clock [[$block findBTerm ring_clk] getNet]

proc new_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the net a chain starts from: the scan input's port buffer, which is added if missing
proc chain_start {chain} {
  global block buffer_master
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if {[llength [$net getITerms]]} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set inner [new_net "scan_in_inner_$chain"]
  [$buffer findITerm Y] connect $inner
  lassign [$bterm getFirstPinLocation] found x y
  place_near $buffer [expr {$x + 1000}] $y
  return $inner
}

# the scan output's tie gives way to a port buffer from the chain's last net
proc chain_end {chain net} {
  global block buffer_master
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  set buffer ""
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      break
    }
    if {![string match BUF* $master]} {
      error "scan_out\[$chain\] is driven by [$inst getName] ($master)"
    }
    if {$buffer eq ""} {
      set buffer $inst
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    lassign [$bterm getFirstPinLocation] found x y
    place_near $buffer [expr {$x + 1000}] $y
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

proc destroy_empty_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr count
  }
  return $count
}

proc link_register {inst net} {
  set input [$inst findITerm SI]
  $input disconnect
  $input connect $net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [new_net "[$inst getName]_scan"]
  }
  return [$output getNet]
}

# a register, or a synchronizer's two stages in order
proc link_unit {inst net} {
  global second_stage
  set net [link_register $inst $net]
  if {[dict exists $second_stage $inst]} {
    set net [link_register [dict get $second_stage $inst] $net]
  }
  return $net
}

# Ring chains. Each stop's scan input is launched by a lockup latch on the
# top's ring clock, open while it is low, which holds the bit for the half
# cycle that the stop's deeper clock tree needs.
set halo_dbu [expr {$::env(HALO_ROWS) * $row_dbu}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [chain_start $chain]
  set registers 0
  foreach step $path {
    if {[string is integer $step]} {
      set stop [dict get $stops $step]
      set scan_in [$stop findITerm "scan_in\[$chain\]"]
      set pin [$scan_in getBBox]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${step}_$chain"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $ring_clock
      $scan_in disconnect
      set net [new_net "scan_lockup_${step}_${chain}_q"]
      [$latch findITerm Q] connect $net
      $scan_in connect $net
      set y [expr {$step < 4 ? [$pin yMax] + $halo_dbu : [$pin yMin] - $halo_dbu - $row_dbu}]
      place_near $latch [$pin xMin] $y
      set scan_out [$stop findITerm "scan_out\[$chain\]"]
      if {[$scan_out getNet] eq "NULL"} {
        $scan_out connect [new_net "u_stop${step}_scan_out_$chain"]
      }
      set net [$scan_out getNet]
    } elseif {[dict exists $segments $step $chain]} {
      foreach inst [dict get $segments $step $chain] {
        set net [link_unit $inst $net]
        incr registers [expr {[dict exists $second_stage $inst] ? 2 : 1}]
      }
    }
  }
  chain_end $chain $net
  puts "scan chain $chain: 8 stops, 8 lockup latches, $registers registers of the top"
}

# The fabric chain runs east along the lower half of the fabric stages and
# back west along the upper half, so that it starts and ends on the west edge.
set lower {}
set upper {}
foreach inst $fabric {
  lassign [centre $inst] x y
  if {$y < $middle_y} {
    lappend lower $inst
  } else {
    lappend upper $inst
  }
}
set column_width [expr {round(2.0 * $dbu)}]
set net [chain_start $chains]
set registers 0
foreach inst [concat [snake $lower x $column_width] [lreverse [snake $upper x $column_width]]] {
  set net [link_unit $inst $net]
  incr registers [expr {[dict exists $second_stage $inst] ? 2 : 1}]
}
chain_end $chains $net
puts "scan chain $chains: $registers fabric registers"

# ties that held the stops' scan inputs low
set swept 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    incr swept
  }
}
puts "ties removed: $swept, empty nets removed: [destroy_empty_nets]"

global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup
legalize
check_placement -verbose

global_connect
check_supply_pins
check_constraints

estimate_parasitics -placement
report_cell_figures
report_clock_slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/3_scan.odb
