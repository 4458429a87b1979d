# a buffer taken out, its loads moved to its input net, which is returned
proc splice_out {buffer} {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

# The cells whose names match a regular expression are legalized with every other cell held.
# The regions are taken off meanwhile, since a new cell inside an exclusive
# region that it is not a member of stops the legalizer (DPL-0036), and they
# come back with the same members.
proc place_new_cells {pattern} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set area [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    lappend saved [list [$region getName] [$region getRegionType] \
      [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp $pattern [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach entry $saved {
    lassign $entry name type box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}

# The edited nets get new guides from an incremental global route, and then
# every net is routed again in detail on its guides. An ECO's detailed route
# over the old wires stopped on a pin without an access point (DRT-1231)
# beside a new cell, on a net that was not touched, and once that net's wire
# was taken off too it ended with 3,992 violations after 64 iterations.
# The incremental global route starts ahead of the first edit: a net that
# was made before it, and whose cells the legalizer then left in place, got
# no guide and no wire (722 nets of the clock balance).
proc start_route_edits {} {
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

proc route_edits {edited pattern drc_report} {
  set block [ord::get_db_block]
  place_new_cells $pattern
  foreach net [lsort -unique $edited] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "nets routed again in detail: $cleared"
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

  # A net that the detailed route left without a wire is made dirty by
  # connecting one of its pins again, given a guide, and routed once more.
  for {set round 1} {![design_is_routed]} {incr round} {
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $net
      }
    }
    puts "detailed route left [llength $unrouted] nets without wires, such as [lmap net [lrange $unrouted 0 9] {$net getName}]"
    if {$round > 2 || ![llength $unrouted]} {
      design_is_routed -verbose
      error "some nets are not routed"
    }
    global_route -start_incremental
    foreach net $unrouted {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "detailed route: $violations violations"
}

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
proc balance_trees {delay_buffer steps} {
  set block [ord::get_db_block]
  set weight [tcl::mathop::+ {*}[lmap {corner step} $steps {expr {$step * $step}}]]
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
  puts "clock balance: $::eco_added delay buffers added, $::eco_removed removed, $::eco_late registers left late by a buffer or more"
  return $::eco_edited
}

# The top's registers beside the stops that a tap clocks: those in the
# fan-in of the stops' inputs and the fan-out of their outputs, through any
# cells but registers and stops, leaving out the clock pin and the pins that
# are static in the signed-off modes or carry scan data. These are the
# registers that the project's flat timing check judges against each stop's
# mean (its link skew item), and the ends of every path between the levels.
# The walk is by the database's nets, since OpenSTA's fan-in search crashed
# on a stop's pins in this session.
set ::tap_static_pins {ring_clk scan_en scan_in scan_out stop_id test_mode}
proc tap_neighbours {tap registers} {
  set found {}
  foreach iterm [[output_net $tap] getITerms] {
    set stop [$iterm getInst]
    if {![[$stop getMaster] isBlock]} continue
    foreach pin [$stop getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ni {SIGNAL CLOCK}} continue
      if {[[$pin getMTerm] getName] in $::tap_static_pins ||
          [regsub {\[.*} [[$pin getMTerm] getName] {}] in $::tap_static_pins} continue
      set forward [$pin isOutputSignal]
      set nets [list [$pin getNet]]
      set seen {}
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach other [$net getITerms] {
            if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            set inst [$other getInst]
            set name [$inst getName]
            if {[dict exists $seen $name] || [[$inst getMaster] isBlock]} continue
            dict set seen $name 1
            if {[dict exists $registers $name]} {
              dict set found $name 1
              continue
            }
            foreach through [$inst getITerms] {
              if {($forward ? [$through isOutputSignal] : [$through isInputSignal]) && [$through getNet] ne "NULL" &&
                  [[$through getNet] getSigType] eq "SIGNAL"} {
                lappend next [$through getNet]
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return [dict keys $found]
}

# Where a tap's stops' registers should sit at each corner: midway between
# the earliest and the latest ring register beside them, which makes the
# largest offset of a register beside a stop from the stop's registers as
# small as the top's tree allows.
proc tap_targets {tap} {
  set registers {}
  foreach clock {ring_clk fabric_clk} {
    dict for {name time} [register_latencies $clock [lindex [sta::scenes] 0]] {
      dict set registers [regsub {/[^/]*$} $name {}] 1
    }
  }
  set neighbours {}
  foreach name [tap_neighbours $tap $registers] {
    dict set neighbours $name 1
  }
  set targets {}
  foreach corner [sta::scenes] {
    set times {}
    dict for {name time} [register_latencies ring_clk $corner] {
      if {[dict exists $neighbours [regsub {/[^/]*$} $name {}]]} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      error "[$tap getName]: no ring register beside its stops"
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%s at %s: %d ring registers beside its stops, %.1f to %.1f ps" [$tap getName] $corner \
      [llength $times] $earliest $latest]
    dict set targets $corner [list [expr {($earliest + $latest) / 2.0}] [expr {($latest - $earliest) / 2.0}]]
  }
  return $targets
}

# Stop taps toward the registers beside their stops, against the stops'
# insertion from their views. Each tap takes the count of delay buffers
# that makes the largest offset of a register beside its stops, at any
# corner, least: half the registers' span plus the stops' distance from
# their middle after the change. New delay buffers are named after the tap
# and the stage (suffix). Returns the edited nets.
proc balance_taps {delay_buffer steps {suffix eco}} {
  set block [ord::get_db_block]
  set stop_taps [lmap inst [$block getInsts] {expr {[regexp {^stop_clock_tap_\d+$} [$inst getName]] ? $inst : [continue]}}]
  set edited {}
  foreach tap $stop_taps {
    set targets [tap_targets $tap]
    set lags {}
    dict for {corner step} $steps {
      set times {}
      foreach iterm [[output_net $tap] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set pin [get_pins [[$iterm getInst] getName]/ring_clk]
        lappend times [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] ring_clk $corner]]
      }
      set insertion [stop_insertion_delay $::env(STOP_LIB_$corner)]
      lassign [dict get $targets $corner] middle half
      set lag [expr {$middle - [tcl::mathop::+ {*}$times] / [llength $times] - $insertion}]
      puts [format "%s at %s: stops' registers %+.1f ps from the middle of the registers beside them" \
        [$tap getName] $corner [expr {-$lag}]]
      dict set lags $corner [list $lag $half $step]
    }
    set count 0
    set least ""
    for {set trial [expr {-[llength [tap_delays $tap]]}]} {$trial <= 4} {incr trial} {
      set largest 0.0
      dict for {corner figures} $lags {
        lassign $figures lag half step
        set largest [expr {max($largest, $half + abs($lag - $trial * $step))}]
      }
      if {$least eq "" || $largest < $least - 0.05} {
        set least $largest
        set count $trial
      }
    }
    puts [format "%s: largest offset of a register beside its stops %.1f ps expected" [$tap getName] $least]
    set input [$tap findITerm A]
    if {$count > 0} {
      lappend edited [$input getNet]
      delay_pins [list $input] $count $delay_buffer [$tap getName]_delay_$suffix
    }
    foreach delay [lrange [tap_delays $tap] 0 [expr {-$count - 1}]] {
      lappend edited [splice_out $delay]
    }
    puts "[$tap getName]: [expr {$count > 0 ? "+$count" : $count}] delay buffers"
  }
  return $edited
}

# The shift mode's hold on the reset pins, for the hold repair. The functional
# constraints exclude hold on them, since the pins are asynchronous there; in
# shift the tester drives them with the other ports, 0 ps after the mean clock
# arrival (constraints/ers_top_shift.sdc), and test_mode, which the flow leaves
# free, bypasses the synchronizers. An input delay has one reference pin for
# both limits, so the maximum now counts from that pin too, and its bound
# moves out by the pin's latest arrival.
proc add_shift_reset_hold {} {
  foreach {port clock} {ring_rst_n ring_clk fabric_rst_n fabric_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    set latest 0.0
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise] $clock] {
      set latest [expr {max($latest, [sta::time_sta_ui $time])}]
    }
    set bound [expr {[get_property [get_clocks $clock] period] + 1.05 * $latest}]
    unset_path_exceptions -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
    set worst [lindex [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] 0]
    if {$worst eq ""} {
      error "no hold path from $port"
    }
    puts [format "eco: shift hold from %s: %.1f ps at %s, maximum delay %.1f ps" $port [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]] $bound]
  }
}

# SLVT cells for the setup swaps, which the top's database has not held
# before: their LEF joins the database, and their Liberty each corner.
proc read_slvt_cells {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_suffix SLVT]_1x_220121a.lef
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib [liberty_files $corner SLVT] {
      read_liberty -corner $corner $lib
    }
  }
}

proc faster_flavour {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] || [string match ICG* $master] || [string match HB* $master]} {
    return {}
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}

# clock tree cells keep their Vt, so that the balance holds
proc drives_clock {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# LVT and RVT cells of the failing setup paths swapped to SLVT. Every Vt of a cell
# has the same footprint and pins, so a swap needs no new routing. A swap
# moves the paths found before it, so each round takes the names first.
proc swap_for_setup {rounds {margin 0}} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell]} {
          lappend names [get_full_name $cell]
        }
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set cell [get_cells $name]
      set faster [faster_flavour [get_property $cell ref_name]]
      if {[llength $faster] && ![drives_clock $cell]} {
        replace_cell $cell $faster
        incr changed
      }
    }
    incr swaps $changed
    if {!$changed} break
  }
  puts "eco: $swaps cells swapped to SLVT for setup"
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e6
  }
  return $slack
}

# the least hold cell, by index into ECO_HOLD_CELLS, whose delay at SS covers
# a shortfall, and at most the one given
proc hold_cell {shortfall largest} {
  set index 0
  foreach {cell delay} $::env(ECO_HOLD_CELLS) {
    if {$delay >= $shortfall || $index >= $largest} break
    incr index
  }
  return $index
}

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

# Hold cells at the failing endpoints of every mode the constraints hold.
# Each endpoint short of the margin at either corner gets one more delay cell
# ahead of its pin in a round, the least whose delay at SS covers the
# shortfall, and keeps it only where setup still holds there by the setup
# floor (ps). A cell that costs an endpoint its setup is taken out again, and
# the endpoint tries the next smaller cell in the following round. The new
# cells are named from the prefix and returned.
proc repair_hold {margin rounds prefix {setup_floor 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set largest {}
  set refused {}
  set serial 0
  set last [expr {[llength $::env(ECO_HOLD_CELLS)] / 2 - 1}]
  for {set round 1} {$round <= $rounds} {incr round} {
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
      set name ${prefix}_[incr serial]
      insert_buffer -buffer_cell [lindex $::env(ECO_HOLD_CELLS) [expr {2 * $index}]] -net $net -load_pins [list $sta_pin] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    foreach pin [dict keys $endpoints] {
      if {[pin_slack [get_pins $pin] max] < $setup_floor} {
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
  set added [lmap inst [$block getInsts] {expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]}}]
  puts "eco: [llength $added] hold cells inserted"
  foreach pin [dict keys $refused] {
    puts "eco: hold left at $pin, hold [format %.1f [pin_slack [get_pins $pin] min]] setup [format %.1f [pin_slack [get_pins $pin] max]] ps"
  }
  return $added
}
