# Wire parasitics after an edit of the tree: placement estimates before
# routing, or, once a global route exists, the edited nets routed again and
# estimated from their routes.
set ::parasitics_source placement
proc refresh_parasitics {} {
  if {$::parasitics_source eq "global_routing"} {
    legalize
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# A buffer's output net takes a name apart from the buffer's own, since a SPEF
# reader takes NAME:NODE for a pin of an instance NAME and drops the net.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# A clock's trunk along the middle of the horizontal channel: a root buffer
# beside the pin, then a spine buffer at the west region, at each gap between
# stop columns and at the east region, as far as the clock has registers,
# each with a tap buffer for the registers, latches and clock gates nearest to
# it. Returns the tap nets, under which the tree builder puts local trees, and
# the spine buffers by x.
proc build_spine {source stops master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set edges {}
  set lower_top 0
  set upper_bottom [[$block getDieArea] yMax]
  foreach stop $stops {
    set box [$stop getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
  }
  set y [expr {($lower_top + $upper_bottom) / 2}]
  set columns [lsort -unique -integer -index 0 $edges]

  # each sink to the gap nearest to it: 0 is the west region, 4 the east
  set sinks {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gap 0
    foreach column $columns {
      lassign $column west east
      if {$x >= $east || ($x >= $west && $x - $west >= $east - $x)} {
        incr gap
      }
    }
    dict lappend sinks $gap $iterm
  }

  set pin [lindex [[$block findBTerm [$source getName]] getBPins] 0]
  set root_x [expr {[[$pin getBBox] xMax] + round(2 * $dbu)}]
  set name [$source getName]
  set spine [trunk_buffer ${name}_spine_root $master $root_x $y $source]
  set taps {}
  set nodes [list [list $root_x $spine]]
  foreach gap [lsort -integer [dict keys $sinks]] {
    set xs [lsort -integer [lmap iterm [dict get $sinks $gap] {lindex [[$iterm getInst] getLocation] 0}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set spine [trunk_buffer ${name}_spine_$gap $master $x $y [output_net $spine]]
    lappend nodes [list $x $spine]
    set tap [trunk_buffer ${name}_tap_$gap $master $x $y [output_net $spine]]
    foreach iterm [dict get $sinks $gap] {
      $iterm disconnect
      $iterm connect [output_net $tap]
    }
    lappend taps [output_net $tap]
    puts [format "%s tap %d at x %.1f um: %d sinks" $name $gap [expr {$x / double($dbu)}] [llength [dict get $sinks $gap]]]
  }
  return [list $taps $nodes $y]
}

# Each stop column gets a tap on the middle line, fed from the nearest
# spine buffer, which drives the clock pins of the stop below and the stop
# above. Returns the taps.
proc build_stop_taps {stops nodes y master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns {}
  foreach stop $stops {
    set box [$stop getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $stop
  }
  set taps {}
  foreach x [lsort -integer [dict keys $columns]] {
    set nearest ""
    foreach node $nodes {
      lassign $node node_x buffer
      if {$nearest eq "" || abs($node_x - $x) < abs([lindex $nearest 0] - $x)} {
        set nearest $node
      }
    }
    set tap [trunk_buffer stop_clock_tap_[llength $taps] $master $x $y [output_net [lindex $nearest 1]]]
    foreach stop [dict get $columns $x] {
      [$stop findITerm ring_clk] connect [output_net $tap]
    }
    lappend taps $tap
    puts [format "stop clock tap at x %.1f um from %s" [expr {$x / double($dbu)}] [[lindex $nearest 1] getName]]
  }
  return $taps
}

# Mean clock tree path of the stop's view: halfway between its earliest and
# latest register, for a rising edge at the pin. A view of a stop without its
# tree gives no earliest path, and its insertion is zero. Otherwise every
# clock-to-output arc must include the earliest path, or the view was written
# with an ideal clock and its arcs would not match the insertion balanced here.
proc stop_insertion_delay {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$lib gives no ${kind}_clock_tree_path for its clock pin"
    }
    lappend paths $value
  }
  lassign $paths earliest latest
  if {$earliest == 0.0} {
    return 0.0
  }
  set arcs [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(template_\d+\)\s*.\s*index_1\("[^"]*"\);\s*values\("([-0-9.]+)} $text]
  set shortest [tcl::mathfunc::min {*}[lmap {match value} $arcs {set value}]]
  if {$shortest < $earliest} {
    error "$lib: a clock-to-output arc of $shortest ps is shorter than the earliest clock tree path of $earliest ps, so the view was written with an ideal clock"
  }
  return [expr {($earliest + $latest) / 2.0}]
}

# mean, earliest and latest clock arrival (ps) at the top's own registers of a
# clock, by corner
proc register_arrivals {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  return [dict map {corner values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]
  }]
}

# the same at the stops' clock pins
proc stop_pin_arrivals {stops} {
  sta::worst_slack_cmd max
  set times {}
  foreach stop $stops {
    set pin [get_pins [$stop getName]/ring_clk]
    dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] ring_clk] {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  return [dict map {corner values} $times {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]
  }]
}

# A chain of count buffers ahead of some input pins, at their centre: the
# net keeps its wire to the chain, and the chain drives the pins from close by.
proc delay_pins {iterms count master prefix} {
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [trunk_buffer ${prefix}_$step $master $x $y $net]
    set net [output_net $buffer]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The cells that a tree net feeds: buffers and clock gates by the output net
# that carries the clock on, registers by their clock pin.
proc tree_loads {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend buffers [list $iterm $output]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

# the least delay that any register under a net still needs
proc least_need {net needs} {
  lassign [tree_loads $net] buffers sinks
  set least ""
  foreach entry $buffers {
    set below [least_need [lindex $entry 1] $needs]
    if {$below ne "" && ($least eq "" || $below < $least)} {
      set least $below
    }
  }
  foreach sink $sinks {
    set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
    if {[dict exists $needs $name] && ($least eq "" || [dict get $needs $name] < $least)} {
      set least [dict get $needs $name]
    }
  }
  return $least
}

# Top down, each branch takes the whole buffers that all its registers need,
# and the registers on a net share one chain for each count that remains, so
# that rounding is done once, at the registers.
proc delay_branches {net needs offset step master prefix} {
  upvar #0 ::balance_buffers added
  lassign [tree_loads $net] buffers sinks
  foreach entry $buffers {
    lassign $entry input output
    set least [least_need $output $needs]
    if {$least eq ""} continue
    set count [expr {int(floor(($least - $offset) / $step))}]
    if {$count > 0} {
      delay_pins [list $input] $count $master ${prefix}_[incr ::balance_serial]
      incr added $count
    }
    delay_branches $output $needs [expr {$offset + max(0, $count) * $step}] $step $master $prefix
  }
  set shared {}
  foreach sink $sinks {
    set name [[$sink getInst] getName]/[[$sink getMTerm] getName]
    if {![dict exists $needs $name]} continue
    set count [expr {round(([dict get $needs $name] - $offset) / $step)}]
    if {$count > 0} {
      dict lappend shared $count $sink
    }
  }
  dict for {count pins} $shared {
    delay_pins $pins $count $master ${prefix}_[incr ::balance_serial]
    incr added $count
  }
}

# register arrivals of a clock at a corner, by instance and pin name
proc register_latencies {clock corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set arrivals [$inst getName]/[get_property $pin lib_pin_name] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $arrivals
}

# The tree builder balances gated and free branches only coarsely, so every
# register of a built tree is delayed toward the latest one by whole buffers.
# Wire and cell delays scale apart between corners, so a register's need, in
# buffers, is the count that best fits its lags behind the latest at all
# corners together, by least squares over the buffer's delay at each corner
# (steps: corner and ps). The lockup latches, which have half a cycle either
# way, are delayed with the rest but set no target. One pass is taken: a
# second moves the latest registers again through the changed loads, and
# spreads the tree instead of closing it.
proc balance_register_tree {clock master steps prefix} {
  set ::balance_buffers 0
  set ::balance_serial 0
  set needs {}
  set weight [tcl::mathop::+ {*}[lmap {corner step} $steps {expr {$step * $step}}]]
  dict for {corner step} $steps {
    set arrivals [register_latencies $clock $corner]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}[lmap {name time} $arrivals {
      expr {[string match scan_lockup_* $name] ? [continue] : $time}
    }]]
    puts [format "%s registers at %s: %.1f to %.1f ps before balancing" $clock $corner \
      [tcl::mathfunc::min {*}$values] $latest]
    dict for {name time} $arrivals {
      dict set needs $name [expr {([dict exists $needs $name] ? [dict get $needs $name] : 0.0) + \
        ($latest - $time) * $step / $weight}]
    }
  }
  delay_branches [[[ord::get_db_block] findBTerm $clock] getNet] $needs 0.0 1.0 $master ${clock}_$prefix
  refresh_parasitics
  dict for {corner step} $steps {
    set values [dict values [register_latencies $clock $corner]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set near [llength [lmap value $values {expr {abs($value - $mean) <= 20.0 ? 1 : [continue]}}]]
    puts [format "%s registers at %s: %.1f to %.1f ps with %d delay buffers, %d of %d within 20 ps of the mean" \
      $clock $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $::balance_buffers $near \
      [llength $values]]
  }
}

# the mean arrival at the clock pins of the stops on a tap, at the first corner
proc tap_arrival {tap} {
  set corner [lindex [sta::scenes] 0]
  sta::worst_slack_cmd max
  set times {}
  foreach iterm [[output_net $tap] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins [[$iterm getInst] getName]/ring_clk]
    lappend times [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] ring_clk $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the delay buffers right ahead of a stop tap, nearest first
proc tap_delays {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match [$tap getName]_delay* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# A stop's registers are clocked its views' insertion delay after its pin,
# and that sum must meet the mean arrival at the top's own ring registers.
# Each tap gains or loses as many delay buffers of step ps ahead of it as its
# stops are early or late, and one more or one fewer where a second look
# finds them a half step off.
proc balance_stop_taps {taps insertion master step prefix} {
  set corner [lindex [sta::scenes] 0]
  set target [lindex [dict get [register_arrivals ring_clk] $corner] 0]
  foreach round {first second} {
    set changes {}
    foreach tap $taps {
      set early [expr {$target - [tap_arrival $tap] - $insertion}]
      set count [expr {$round eq "first" ? round($early / $step) : ($early > $step / 2 ? 1 : ($early < -$step / 2 ? -1 : 0))}]
      dict set changes $tap $count
    }
    dict for {tap count} $changes {
      if {$count > 0} {
        delay_pins [list [$tap findITerm A]] $count $master [$tap getName]_delay_${prefix}_$round
      }
      foreach delay [lrange [tap_delays $tap] 0 [expr {-$count - 1}]] {
        set output [[$delay findITerm Y] getNet]
        set input [[$delay findITerm A] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $delay} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
      }
    }
    refresh_parasitics
  }
  foreach tap $taps {
    puts [format "%s: %d delay buffers, stops' registers %+.1f ps from the top's mean" [$tap getName] \
      [llength [tap_delays $tap]] [expr {[tap_arrival $tap] + $insertion - $target}]]
  }
}

# arrivals at each corner: the top's ring and fabric registers, the stops'
# pins, and the stops' registers at their pins plus the views' insertion
proc report_stop_balance {stops} {
  set registers [register_arrivals ring_clk]
  set fabric [register_arrivals fabric_clk]
  set pins [stop_pin_arrivals $stops]
  foreach corner [sta::scenes] {
    set insertion [stop_insertion_delay $::env(STOP_LIB_$corner)]
    lassign [dict get $registers $corner] mean earliest latest count
    lassign [dict get $pins $corner] pin_mean pin_earliest pin_latest
    puts [format "ring_clk %s: %d top registers, mean %.1f min %.1f max %.1f ps; stop pins %.1f to %.1f ps, stop registers at %.1f ps with %.1f ps of insertion, %+.1f ps from the top's mean" \
      $corner $count $mean $earliest $latest $pin_earliest $pin_latest [expr {$pin_mean + $insertion}] $insertion \
      [expr {$pin_mean + $insertion - $mean}]]
    lassign [dict get $fabric $corner] mean earliest latest count
    puts [format "fabric_clk %s: %d registers, mean %.1f min %.1f max %.1f ps" $corner $count $mean $earliest $latest]
  }
}

# Cells that drive clock nets are locked, so that legalizing the repair
# buffers moves the logic around them and leaves the balanced tree as it is.
proc lock_clock_cells {} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        incr locked
        break
      }
    }
  }
  puts "clock cells locked: $locked"
}
