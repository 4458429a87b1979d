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
report_corner_slack

set block [ord::get_db_block]
set stops [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set stop_taps [lmap inst [$block getInsts] {expr {[regexp {^stop_clock_tap_\d+$} [$inst getName]] ? $inst : [continue]}}]
set delay_buffer [[ord::get_db] findMaster BUFx[lindex $::env(TREE_BUFFER_SIZES) 0]_ASAP7_75t_$primary_suffix]
set steps $::env(BALANCE_STEPS)
set weight [tcl::mathop::+ {*}[lmap {corner step} $steps {expr {$step * $step}}]]
report_stop_balance $stops

proc is_delay_buffer {inst} {
  return [expr {[regexp {_(balance|route|delay|eco)_} [$inst getName]] && [string match BUFx* [[$inst getMaster] getName]]}]
}

# a delay buffer and the delay buffers that follow it alone, top first
proc down_chain {inst} {
  set chain {}
  while {[is_delay_buffer $inst]} {
    lappend chain $inst
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
  }
  return $chain
}


# least and greatest need of the registers under a net
proc need_range {net needs} {
  lassign [tree_loads $net] buffers sinks
  set values {}
  foreach entry $buffers {
    set range [need_range [lindex $entry 1] $needs]
    if {[llength $range]} {
      lappend values {*}$range
    }
  }
  foreach sink $sinks {
    set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
    if {[dict exists $needs $name]} {
      lappend values [dict get $needs $name]
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# delay buffers that the walk below could take out above each register
proc removable {net count} {
  lassign [tree_loads $net] buffers sinks
  set result {}
  foreach entry $buffers {
    lassign $entry input output
    set chain [down_chain [$input getInst]]
    if {[llength $chain]} {
      set result [dict merge $result [removable [[[lindex $chain end] findITerm Y] getNet] \
        [expr {$count + [llength $chain] - 1}]]]
    } else {
      set result [dict merge $result [removable $output $count]]
    }
  }
  foreach sink $sinks {
    dict set result [[$sink getInst] getName]/[[$sink getMTerm] getName] $count
  }
  return $result
}

# Top down, a branch whose registers are all early by whole buffers takes
# them ahead of it, and one with a late register loses as many delay buffers
# of its own chain as that register needs, keeping the last. Registers still
# early at a leaf share a chain for each count; those still late are counted.
proc rebalance {net needs offset master prefix} {
  upvar #0 ::eco_added added ::eco_removed removed ::eco_edited edited ::eco_late late
  lassign [tree_loads $net] buffers sinks
  foreach entry $buffers {
    lassign $entry input output
    set range [need_range $output $needs]
    if {![llength $range]} continue
    lassign $range least most
    set applied 0
    if {$least - $offset >= 1.0} {
      set applied [expr {int(floor($least - $offset))}]
      lappend edited [$input getNet]
      delay_pins [list $input] $applied $master ${prefix}_[incr ::eco_serial]
      incr added $applied
    } elseif {$offset - $least >= 1.0} {
      set chain [down_chain [$input getInst]]
      set count [expr {min(int(floor($offset - $least)), [llength $chain] - 1)}]
      if {$count > 0} {
        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
          lappend edited [splice_out $buffer]
        }
        set output [[[lindex $chain end] findITerm Y] getNet]
        set applied [expr {-$count}]
        incr removed $count
      }
    }
    rebalance $output $needs [expr {$offset + $applied}] $master $prefix
  }
  set shared {}
  foreach sink $sinks {
    set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
    if {![dict exists $needs $name]} continue
    set count [expr {round([dict get $needs $name] - $offset)}]
    if {$count > 0} {
      dict lappend shared $count $sink
    } elseif {$count < 0} {
      incr late
    }
  }
  dict for {count pins} $shared {
    lappend edited $net
    delay_pins $pins $count $master ${prefix}_[incr ::eco_serial]
    incr added $count
  }
}

# Clock balance on the extracted wires. The trunks' long wires come out of
# extraction faster than the global route gave them, so the branches that
# were delayed to meet them there now come late. Every register's need, in
# delay buffers, is fitted to its lag behind the clock's mean arrival at all
# corners at once, as in the earlier balancing, and the tree is walked from
# the root.
set ::eco_added 0
set ::eco_removed 0
set ::eco_edited {}
set ::eco_late 0
set ::eco_serial 0
foreach clock {ring_clk fabric_clk} {
  set needs {}
  dict for {corner step} $steps {
    set arrivals [register_latencies $clock $corner]
    set values [lmap {name time} $arrivals {expr {[string match scan_lockup_* $name] ? [continue] : $time}}]
    set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {name time} $arrivals {
      if {[string match scan_lockup_* $name]} continue
      dict set needs $name [expr {([dict exists $needs $name] ? [dict get $needs $name] : 0.0) + \
        ($target - $time) * $step / $weight}]
    }
  }
  # The target moves later where a register is later than the delay buffers
  # above it can make up, so that every register can reach it.
  set root [[$block findBTerm $clock] getNet]
  set spare [removable $root 0]
  set shift 0.0
  dict for {name need} $needs {
    if {[dict exists $spare $name]} {
      set shift [expr {max($shift, -$need - [dict get $spare $name])}]
    }
  }
  puts [format "%s: target %.2f delay buffers after the mean" $clock $shift]
  dict for {name need} $needs {
    dict set needs $name [expr {$need + $shift}]
  }
  rebalance $root $needs 0.0 $delay_buffer ${clock}_eco
}
set edited $::eco_edited
puts "clock balance: $::eco_added delay buffers added, $::eco_removed removed, $::eco_late registers left late by a buffer or more"

# stop taps toward the new mean, by the same fit
set ring_targets {}
foreach corner [sta::scenes] {
  dict set ring_targets $corner [lindex [dict get [register_arrivals ring_clk] $corner] 0]
}
foreach tap $stop_taps {
  set need 0.0
  dict for {corner step} $steps {
    set times {}
    foreach iterm [[output_net $tap] getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      set pin [get_pins [[$iterm getInst] getName]/ring_clk]
      lappend times [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] ring_clk $corner]]
    }
    set insertion [stop_insertion_delay $::env(STOP_LIB_$corner)]
    set lag [expr {[dict get $ring_targets $corner] - [tcl::mathop::+ {*}$times] / [llength $times] - $insertion}]
    set need [expr {$need + $lag * $step / $weight}]
  }
  set count [expr {round($need)}]
  set input [$tap findITerm A]
  if {$count > 0} {
    lappend edited [$input getNet]
    delay_pins [list $input] $count $delay_buffer [$tap getName]_delay_eco
  }
  foreach delay [lrange [tap_delays $tap] 0 [expr {-$count - 1}]] {
    lappend edited [splice_out $delay]
  }
  puts "[$tap getName]: [expr {$count > 0 ? "+$count" : $count}] delay buffers"
}
report_stop_balance $stops

# the edited nets routed again, with only the new buffers moved
set edited [lsort -unique $edited]
puts "edited clock nets: [llength $edited]"
route_edits $edited {*_eco_*} $::env(RESULTS)/5_2_eco_clock_drc.rpt
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/5_2_eco_clock.odb
