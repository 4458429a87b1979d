source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/stop/reports.tcl

read_cell_libraries $::env(TIMING_CORNERS)
read_db $::env(RESULTS)/2_place.odb
read_constraints $::env(SDC)
set_wire_parasitics
keep_out_cells

# clock tree from the north-edge pin
# The tree's wires keep the default rule. Each of the 93 gated branches spans the bit-sliced rows
# of its queue or table, and with doubled spacing on their roots M4 overflowed over the combine table.
set tree_buffers {}
foreach size $::env(TREE_BUFFER_SIZES) {
  lappend tree_buffers BUFx${size}_ASAP7_75t_$primary_suffix
}
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(TREE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TREE_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none {*}$::env(TREE_OPTIONS)

# registers far from their driver
# The tree can hang a register on a branch net far from the branch's buffer. One such register, 56 um
# away, read 68 ps of clock slew at TT (run stop-route-7) against sign-off's 60, so each register
# farther than TREE_FAR_SINK (um) from its driver gets a leaf buffer of its own beside it. The next
# farthest registers of that tree sat 32 um from their drivers with no slew to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_leaves 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {(abs($x - $driver_x) + abs($y - $driver_y)) <= $::env(TREE_FAR_SINK) * $dbu} continue
  set load [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  if {[llength $load] != 1} {
    error "no clock pin found for [$inst getName]"
  }
  set name far_leaf_[incr far_leaves]
  insert_buffer -buffer_cell [lindex $tree_buffers 0] -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  [$clock_pin getNet] setSigType CLOCK
}
puts "registers far from their clock driver: $far_leaves, each given a leaf buffer"

# tree nets that span much of the tile
# A net from one tree buffer to others is one wire from one driver. The first-level net of the
# ungated registers' tree ran to ten leaf buffers over 47 by 45 um. The placement estimate gave
# it 7 ps of wire at SS. In run stop-route-14 the detailed router took 32.6 um of it down to M3,
# and extraction then read 41 ps of wire and 129 ps of slew at its far leaves. Those leaves
# clocked the inject queue's write pointer 49.4 ps after the mean arrival, against the 47.15 ps
# that the tile's port registers may lie from it. The same late leaf took the capture clock of
# stop_id[1] to inject_flit[150] 0.5 ps past hold at FF. So a net between tree buffers whose
# loads span more than TREE_SPLIT_SPAN (um, half perimeter) is cut in two across its longer side.
# The driver keeps the half nearer to it. A second driver of the same cell, fed from the same
# input net, takes the other half from the middle of that half. The tree keeps its depth, and
# each half has under half of the wire.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc tree_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    # the tree's dummy loads (clkload*, an output left open) stay with the driver
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set loads {}
      break
    }
    lappend loads $iterm
  }
  if {[llength $loads] < 4} continue
  lassign [tree_load_span $loads] span_x span_y
  if {$span_x + $span_y > $::env(TREE_SPLIT_SPAN) * $dbu} {
    lappend wide_nets [list $net $driver $loads [expr {$span_x >= $span_y ? 0 : 1}]]
  }
}
set split_nets 0
foreach entry $wide_nets {
  lassign $entry net driver loads axis
  set sorted [lsort -command [list apply {{axis a b} {
    set pa [lindex [inst_centre [$a getInst]] $axis]
    set pb [lindex [inst_centre [$b getInst]] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_inst [$driver getInst]
  set driver_position [inst_centre $driver_inst]
  set distances {}
  foreach group [list $low $high] {
    lassign [tree_centre $group] x y
    lappend distances [expr {abs($x - [lindex $driver_position 0]) + abs($y - [lindex $driver_position 1])}]
  }
  set moved [expr {[lindex $distances 0] > [lindex $distances 1] ? $low : $high}]
  set master [$driver_inst getMaster]
  set name tree_split_[incr split_nets]
  set clone [odb::dbInst_create $block $master $name]
  lassign [tree_centre $moved] x y
  $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
  set clone_net [odb::dbNet_create $block ${name}_net]
  $clone_net setSigType CLOCK
  [$clone findITerm Y] connect $clone_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }
  puts [format "tree net %s: %d loads over %.1f by %.1f um, %d moved to %s" [$net getName] [llength $loads] \
    {*}[lmap value [tree_load_span $loads] {expr {double($value) / $dbu}}] [llength $moved] $name]
}
puts "tree nets split in two: $split_nets"

# scan chains in clock-leaf order
# Flops on different leaf nets of the tree differ by up to 40 ps at FF, which left nearly every scan
# input short of hold (7,265 hold buffers). Each chain keeps its flops and its two ends, and is walked
# again leaf by leaf, so that only the steps between leaves can need a hold cell.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port $net]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![string match BUF* $master]} {
      error "scan input [$iterm getName [ord::get_db_block]] is driven through $master"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set successor [dict create]
set chain_starts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    lappend chain_starts [list $inst [[$inst findITerm SI] getNet]]
  } else {
    dict set successor $source $inst
  }
}

set restitched 0
foreach start $chain_starts {
  lassign $start first in_net
  set flops [list $first]
  while {[dict exists $successor [lindex $flops end]]} {
    lappend flops [dict get $successor [lindex $flops end]]
  }

  # the scan_out buffer that the last flop drives
  set out_buffer {}
  foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]] &&
        [scan_source [$inst findITerm A]] eq [list flop [lindex $flops end]]} {
      set out_buffer $inst
    }
  }
  if {$out_buffer eq {}} {
    error "the chain from [$first getName] does not end at a scan_out buffer"
  }

  # leaves in nearest-neighbour order from the scan input, flops likewise within each leaf
  set leaves [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop $x $y]
  }
  lassign [$first getLocation] here_x here_y
  set order {}
  while {[dict size $leaves]} {
    set best {}
    set best_distance {}
    dict for {leaf members} $leaves {
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance {}
      set index 0
      foreach member $members {
        set distance [expr {abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y)}]
        if {$nearest_distance eq {} || $distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $index
        }
        incr index
      }
      lassign [lindex $members $nearest] flop here_x here_y
      lappend order $flop
      set members [lreplace $members $nearest $nearest]
    }
  }

  set previous $in_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set buffer_input [$out_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  incr restitched [llength $order]
}
puts "scan chains restitched by clock leaf: [llength $chain_starts] chains, $restitched flops"

# buffers left without a load by the new order, removed through the resizer so that timing sees it
set unloaded {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    lappend unloaded [$inst getName]
  }
}
puts "buffers without a load: [llength $unloaded]"
if {[llength $unloaded]} {
  remove_buffers {*}$unloaded
}

# port delays now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree ring_clk scan_en

# repair at both corners
# The HB delay cells are freed for hold, which the kit's flow bars with the other xp sizes, so that a
# short scan or input path takes one cell instead of a chain of buffers. Nearly every flop's scan input
# needs one, which is why the buffer limit is raised.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement

# legalizing the hold cells moves their neighbours, so a second round repairs what that cost
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
check_constraints

estimate_parasitics -placement
check_vt_mix $::env(SLVT_LIMIT_PCT)
report_design_area
report_corner_slack
report_clock_tree ring_clk scan_en
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes [lindex $::env(TIMING_CORNERS) end]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/3_cts.odb
