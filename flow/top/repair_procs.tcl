# procedures of the repair on the ECO's extracted wires

# the fewest delay buffers on the way from a clock net down to any register
# under it, or empty with no register below; the clock tree's dummy loads
# (inverters) are no registers
proc fewest_delays {net} {
  lassign [tree_loads $net] buffers sinks
  set fewest ""
  foreach entry $buffers {
    lassign $entry input output
    set below [fewest_delays $output]
    if {$below eq ""} continue
    if {[is_delay_buffer [$input getInst]]} {
      incr below
    }
    set fewest [expr {$fewest eq "" ? $below : min($fewest, $below)}]
  }
  foreach sink $sinks {
    if {![string match INV* [[[$sink getInst] getMaster] getName]]} {
      set fewest 0
    }
  }
  return $fewest
}

# The first count delay buffers on every way down from a net taken out, top
# first. Returns the nets that were edited.
proc take_delays {net count} {
  if {$count <= 0} {
    return {}
  }
  set edited {}
  lassign [tree_loads $net] buffers sinks
  foreach entry $buffers {
    lassign $entry input output
    set inst [$input getInst]
    if {[is_delay_buffer $inst]} {
      lappend edited {*}[take_delays $output [expr {$count - 1}]]
      lappend edited [splice_out $inst]
    } else {
      lappend edited {*}[take_delays $output $count]
    }
  }
  return $edited
}

# A clock gate is clocked ahead of its registers by the whole depth of its own
# tree, so an enable that comes from an input port, whose budget counts from
# the registers' mean arrival, has that much less time. Delay buffers under
# such a gate move up ahead of its clock pin: as many as every way down to its
# registers holds, and at most count. The registers keep their arrival to
# within the delay of the moved buffers' loads, and the gate's enable gains the
# delay of the buffers moved. Returns the edited nets.
proc hoist_gate_delays {gate count master prefix} {
  set output [[$gate findITerm GCLK] getNet]
  set fewest [fewest_delays $output]
  if {$fewest eq ""} {
    set fewest 0
  }
  set moved [expr {min($count, $fewest)}]
  puts "repair: [$gate getName] has $fewest delay buffers on each way down, $moved moved ahead of it"
  if {$moved == 0} {
    return {}
  }
  set clock_pin [$gate findITerm CLK]
  set edited [list [$clock_pin getNet]]
  lappend edited {*}[take_delays $output $moved]
  delay_pins [list $clock_pin] $moved $master $prefix
  return $edited
}

# the clock gates whose enable misses setup, or comes within margin ps of it,
# by instance
proc failing_gate_enables {{margin 0}} {
  set gates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$pin eq "NULL"} continue
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "ENA"} {
      dict set gates [$inst getName] $inst
    }
  }
  return [lmap name [lsort [dict keys $gates]] {dict get $gates $name}]
}

# Pins whose slew comes within margin percent of the limit at any corner. The
# limit is the kit's default transition, which the design limit tightens for
# the count alone.
proc slew_pins {margin} {
  set limit [expr {320.0 * (1.0 - $margin / 100.0)}]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators} message]
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  if {$failed} {
    error $message
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew report line not read: $line"
    }
  }
  return [lsort -unique $pins]
}

# Each net with such a pin gets a buffer beside its driver, which then drives
# the net's wire to every load. Returns the edited nets; the buffers' names
# start with the prefix.
proc repair_slew {margin prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
  set edited {}
  set serial 0
  set nets {}
  foreach pin [slew_pins $margin] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict for {name net} $nets {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer ${prefix}_[incr serial]
    lappend edited [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell $master -net $name -load_pins $loads -location [list $x $y] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts "repair: $name buffered at its driver [[$driver getInst] getName], [llength $loads] loads"
  }
  return $edited
}

# the clock pins of the registers under a clock gate
proc gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lassign [tree_loads $net] buffers sinks
    foreach entry $buffers {
      lappend nets [lindex $entry 1]
    }
    foreach sink $sinks {
      lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
  }
  return $pins
}

# The registers on port paths, by instance name: those that an input port
# reaches, the test controls that the signed-off modes hold by case analysis
# aside, and those that reach an output port. Sign-off holds each of them
# within its port skew limit of the clock's mean arrival at every corner.
proc port_register_names {static_inputs} {
  if {[info exists ::port_register_names]} {
    return $::port_register_names
  }
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $static_inputs} continue
    set port
  }]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst]} {
      dict set names [get_full_name $inst] 1
    }
  }
  set ::port_register_names $names
  return $names
}

# The room (ps) that the port registers under a clock gate leave for a later
# clock, by corner: the port skew limit less the margin and less the latest of
# them from its clock's mean arrival over the top's registers, as sign-off
# takes that mean. Empty where no port register stands under the gate.
proc port_skew_room {gate static_inputs limit margin} {
  set ports [port_register_names $static_inputs]
  set names {}
  foreach clock_pin [gate_registers $gate] {
    set name [get_full_name [get_cells -of_objects $clock_pin]]
    if {[dict exists $ports $name]} {
      dict set names $name 1
    }
  }
  if {![dict size $names]} {
    return {}
  }
  set room {}
  foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
    lassign [::clock_arrival::measure $clock] - pins means
    dict for {pin corners} $pins {
      if {![dict exists $names [get_full_name [get_cells -of_objects $pin]]]} continue
      dict for {corner time} $corners {
        set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        set left [expr {$limit - $margin - $offset}]
        if {![dict exists $room $corner] || $left < [dict get $room $corner]} {
          dict set room $corner $left
        }
      }
    }
  }
  if {![dict size $room]} {
    error "port_skew_room: no clock arrival read at the registers under [$gate getName]"
  }
  return $room
}

# The most delay buffers that a gate's port registers take: the least, over
# the corners, of their room over the buffer's step at that corner (steps is
# a list of corner and step). No limit (a large count) without port registers.
proc port_skew_buffers {gate static_inputs limit margin steps} {
  set room [port_skew_room $gate $static_inputs $limit $margin]
  set most 1000
  dict for {corner left} $room {
    if {![dict exists $steps $corner]} {
      error "port_skew_buffers: no delay step given for corner $corner"
    }
    set most [expr {min($most, max(0, int(floor($left / [dict get $steps $corner]))))}]
  }
  set text [join [lmap {corner left} $room {format "%s %.1f ps" $corner $left}] ", "]
  puts "port skew: [$gate getName] room [expr {$text eq "" ? "unlimited" : $text}], at most $most delay buffers"
  return $most
}

# A gate whose enable still misses setup takes whole delay buffers of step ps
# ahead of its clock pin, at most limit, and its registers are clocked that
# much later with it. The registers on port paths under it must stay within
# the port skew limit (skew_limit, ps, less skew_margin) of the mean at every
# corner, which caps the count; the steps give a buffer's delay by corner.
# Returns the nets that were edited.
proc delay_gate {gate limit steps static_inputs skew_limit skew_margin master prefix} {
  set slack [pin_slack [get_pins [$gate getName]/ENA] max]
  set step [lindex $steps 1]
  set wanted [expr {min($limit, int(ceil(-$slack / $step)))}]
  set count $wanted
  if {$count > 0} {
    set count [expr {min($count, [port_skew_buffers $gate $static_inputs $skew_limit $skew_margin $steps])}]
  }
  puts "repair: [$gate getName] enable at [format %.1f $slack] ps, $count delay buffers put ahead of it\
    [expr {$count < $wanted ? "($wanted wanted, capped by port skew)" : ""}]"
  if {$count <= 0} {
    return {}
  }
  set clock_pin [$gate findITerm CLK]
  set edited [list [$clock_pin getNet]]
  delay_pins [list $clock_pin] $count $master $prefix
  return $edited
}
