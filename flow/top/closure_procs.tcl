# procedures of the closure round on the extracted wires of the repair's routing

# Pins whose load comes within margin percent of their capacitance limit at
# any corner, read from the checker's own list of the pins nearest their
# limits, worst first. The list must reach past the margin, or the count is
# not known to be whole.
proc capacitance_pins {margin {count 2000}} {
  sta::redirect_string_begin
  set failed [catch {sta::report_capacitance_checks NULL $count 0 0 [sta::scenes] max} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set pins {}
  set rows 0
  set last_inside 0
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit load slack]} {
      incr rows
      set last_inside [expr {$slack < $limit * $margin / 100.0}]
      if {$last_inside} {
        lappend pins $pin
      }
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      error "capacitance report line not read: $line"
    }
  }
  if {$rows == 0} {
    error "the capacitance report lists no pin"
  }
  if {$last_inside && $rows >= $count} {
    error "all $count pins of the capacitance report lie within $margin% of their limits"
  }
  return [lsort -unique $pins]
}

# Driver pins on the paths within margin ps of setup whose slew passes the
# given limit (ps) at any corner, clock and port drivers aside. The pins are
# named from every path first, since a query between them can end the paths'
# objects.
proc slow_path_pins {margin slew} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[drives_clock $cell] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $slew} {
      puts [format "closure: %s drives at a slew of %.1f ps on a path within %s ps of setup" $name \
        [get_property $pin slew_max] $margin]
      lappend pins $name
    }
  }
  return $pins
}

# Each signal net of the given pins gets a buffer beside its driver, which
# then drives the net's wire to every load. The net is taken apart and two new
# nets join the driver, the buffer and the loads, since a net that kept its
# name would keep its extracted wire in the timing that follows, now on the
# driver's short side; the new nets have no wire until they are routed, which
# reads their loads' side a few ps early. A net that reaches a port is left
# as it is and named. The buffers' names start with the prefix.
proc buffer_at_drivers {pins master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set nets {}
  foreach pin $pins {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {[$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set serial 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      puts "closure: $name reaches a port and is left unbuffered"
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver ? $iterm : [continue]}}]
    set buffer_name ${prefix}_[incr serial]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set input [odb::dbNet_create $block ${buffer_name}_in]
    set output [odb::dbNet_create $block ${buffer_name}_out]
    foreach new [list $input $output] {
      $new setSigType SIGNAL
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $driver disconnect
    odb::dbNet_destroy $net
    $driver connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    puts "closure: $name buffered at its driver [[$driver getInst] getName], [llength $loads] loads"
  }
}

# Clock gates whose enable comes within margin ps of setup take one more delay
# buffer of step ps ahead of their clock pin, where there is room for it: the
# enable's hold slack must pass the step by the hold margin, the setup slack
# of every path that the registers under the gate launch must pass it by the
# margin, and the port registers under the gate must keep within the port
# skew limit (skew_limit less skew_margin, ps) of the mean at every corner,
# for a buffer's delay by corner (steps). A gate without that room is named
# and left. Returns the edited clock nets and the delayed gates.
proc delay_near_gates {margin hold_margin steps static_inputs skew_limit skew_margin master prefix} {
  set step [lindex $steps 1]
  set edited {}
  set delayed {}
  set serial 0
  foreach gate [failing_gate_enables $margin] {
    set name [$gate getName]
    set enable [get_pins $name/ENA]
    set setup [pin_slack $enable max]
    set hold [pin_slack $enable min]
    set launch 1e6
    set registers [gate_registers $gate]
    foreach clock_pin $registers {
      foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"] {
        set launch [expr {min($launch, [pin_slack $pin max])}]
      }
    }
    set line [format "%s enable at %.1f ps, its hold at %.1f ps, launch from its %d registers at %.1f ps" \
      $name $setup $hold [llength $registers] $launch]
    if {$hold < $step + $hold_margin || $launch < $step + $margin} {
      puts "closure: $line, left for want of room"
      continue
    }
    if {[port_skew_buffers $gate $static_inputs $skew_limit $skew_margin $steps] < 1} {
      puts "closure: $line, left for want of port skew room"
      continue
    }
    puts "closure: $line, one delay buffer put ahead of it"
    set clock_pin [$gate findITerm CLK]
    lappend edited [$clock_pin getNet]
    delay_pins [list $clock_pin] 1 $master ${prefix}_[incr serial]
    lappend edited [$clock_pin getNet]
    lappend delayed $gate
  }
  return [list $edited $delayed]
}

# The worst hold slack through a cell's output at one corner, and the cell's
# own delay on that path (ps); a slack of 1e6 and a delay of 0 where no hold
# path runs through it there.
proc hold_through_cell {name scene} {
  set worst ""
  foreach path_end [find_timing_paths -through [get_pins $name/Y] -path_delay min -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {1e6 0.0}
  }
  set arrivals {}
  foreach point [get_property $worst points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} {
    error "hold path through $name/Y at $scene does not name both of its pins"
  }
  return [list [get_property $worst slack] [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]]
}

# Hold cells on the paths within margin ps of setup that hold no longer
# needs: a cell of the ECO's hold cells (HB1xp67 to HB4xp67, or its SLVT
# swap) comes out where, at every corner, the hold slack through its output
# passes the cell's own delay on that path by the hold margin, so that hold
# keeps at least the margin at each corner once the cell is gone. The cells
# are named from every path first and judged one at a time, each on the
# timing that the earlier removals left. Returns the nets that took the
# removed cells' loads.
proc remove_spare_hold_cells {margin hold_margin} {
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
  set edited {}
  foreach name [lsort -unique $names] {
    set cell [get_cells $name]
    if {![regexp {^HB[1-4]xp67_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} continue
    set setup [pin_slack [get_pins $name/Y] max]
    set spare 1
    set figures {}
    foreach scene [sta::scenes] {
      lassign [hold_through_cell $name $scene] hold delay
      lappend figures [format "%s hold %.1f ps over its %.1f ps" $scene $hold $delay]
      if {$hold < $delay + $hold_margin} {
        set spare 0
      }
    }
    set line [format "%s (%s) on a path at %.1f ps of setup, %s" $name [get_property $cell ref_name] $setup \
      [join $figures ", "]]
    if {!$spare} {
      puts "closure: hold cell $line, kept"
      continue
    }
    puts "closure: hold cell $line, taken out"
    lappend edited [splice_out [sta::sta_to_db_inst $cell]]
  }
  return $edited
}

# The hold cells that stay on the paths within margin ps of setup swap to
# their SLVT flavour, which has the same footprint and pins and less delay,
# where hold keeps the hold margin at every corner with the swap: each swap
# is tried, judged on the worst hold path through the cell at each corner,
# and undone where it fails. Cells are taken worst setup first, each on the
# timing that the earlier swaps left. Returns the count of swaps kept.
proc swap_kept_hold_cells {margin hold_margin} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] && [regexp {^HB[1-4]xp67_ASAP7_75t_(L|R)$} [get_property $cell ref_name]]} {
        set name [get_full_name $cell]
        if {![dict exists $candidates $name]} {
          dict set candidates $name [get_property $path_end slack]
        }
      }
    }
  }

  # An RVT hold cell tries SLVT first and then LVT, and keeps the faster
  # flavour that leaves hold its margin at every corner.
  set kept 0
  foreach {name slack} [lsort -stride 2 -index 1 -real $candidates] {
    set cell [get_cells $name]
    set slow [get_property $cell ref_name]
    regexp {^(.*)_(L|R)$} $slow -> base flavour
    set options [expr {$flavour eq "R" ? {SL L} : {SL}}]
    set before [pin_slack [get_pins $name/Y] max]
    set swapped ""
    foreach option $options {
      set fast_name ${base}_$option
      set fast [lindex [get_lib_cells -quiet */$fast_name] 0]
      if {$fast eq ""} {
        error "no library cell $fast_name for the hold cell $name"
      }
      replace_cell $cell $fast
      set after [pin_slack [get_pins $name/Y] max]
      set holds {}
      set fits 1
      foreach scene [sta::scenes] {
        set hold [lindex [hold_through_cell $name $scene] 0]
        lappend holds [format "%s %.1f" $scene $hold]
        if {$hold < $hold_margin} {
          set fits 0
        }
      }
      set line [format "%s (%s) setup %.1f to %.1f ps, hold %s ps" $name $slow $before $after [join $holds ", "]]
      if {$fits} {
        set swapped $fast_name
        break
      }
      puts "closure: hold cell $line, $fast_name undone"
    }
    if {$swapped ne ""} {
      puts "closure: hold cell $line, swapped to $swapped"
      incr kept
    } else {
      replace_cell $cell [lindex [get_lib_cells */$slow] 0]
    }
  }
  return $kept
}

# register and latch clock pins whose slew exceeds the limit (ps) at the
# slowest loaded corner
proc clock_slew_pins {limit} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value ne "INF"} {
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew > $limit} {
      lappend pins [get_full_name $pin]
      puts [format "closure: clock pin %s at a slew of %.1f ps" [get_full_name $pin] $slew]
    }
  }
  return $pins
}

# A clock net that leaves some sinks at too slow an edge gives those sinks a
# buffer of their own beside them, fed from the same net, so that the other
# sinks keep their arrival. Returns the edited clock nets.
proc buffer_clock_sinks {pin_names master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set groups {}
  foreach name $pin_names {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set edited {}
  set serial 0
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set buffer_name ${prefix}_[incr serial]
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${buffer_name}_clock]
    $output setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "closure: $net_name gives [llength $iterms] sinks a buffer of their own, $buffer_name"
    lappend edited $net $output
  }
  return $edited
}

# Clock pins of the port registers that read more than the port skew limit,
# less the margin, before their clock's mean at some corner, and that one
# delay step (steps: corner and ps) keeps within it at every corner.
proc early_port_pins {static_inputs limit margin steps} {
  set ports [port_register_names $static_inputs]
  set pins {}
  foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
    lassign [::clock_arrival::measure $clock] - arrivals means
    dict for {pin corners} $arrivals {
      if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} continue
      set early {}
      set fits 1
      dict for {corner time} $corners {
        set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        if {$offset < $margin - $limit} {
          lappend early [format "%s %.1f ps" $corner $offset]
        }
        if {![dict exists $steps $corner] || $offset + [dict get $steps $corner] > $limit - $margin} {
          set fits 0
        }
      }
      if {![llength $early]} continue
      puts "closure: port register clock [get_full_name $pin] at [join $early {, }] from the mean[expr {$fits ? {} : {, no room for a delay step}}]"
      if {$fits} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}
