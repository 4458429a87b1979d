# Hold across the levels, on the closure's routed database. The stop's
# timing views give each input pin one hold check and each output one delay
# for both edges of the window, so they cannot carry the derates inside the
# tile or the spread between its early and late clock, and the top read hold
# up to 14 ps kinder than flat timing at the stops' pins (run top-route-14).
# Flat sessions in sta list the hold slack of every tile input at the tile's
# own loads, and of every register input of the top, at each corner in both
# modes; each pin short of the target gets hold cells on the top's side until
# the delay that they add at each corner covers its shortfall there, while
# its flat setup slack at SS keeps the floor. A top register's pin under the
# setup floor first gives up the earlier stages' hold cells that stand ahead
# of it, where its hold paths' own branches can take their hold. Only the new
# cells' nets and the nets that took the removed cells' loads get new guides;
# every net is then routed again in detail.
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/constraints.tcl
source $::env(FLOW_DIR)/top/eco_procs.tcl
source $::env(FLOW_DIR)/top/closure_procs.tcl
source $::env(FLOW_DIR)/top/reports.tcl
source $::env(FLOW_DIR)/top/trunk.tcl

read_cell_libraries $::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
  foreach lib [liberty_files $corner SLVT] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(TIMING_CORNERS) {
  read_liberty -corner $corner $::env(STOP_LIB_$corner)
}
read_db $::env(RESULTS)/5_5_closure.odb
foreach pass {constraints loads} {
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/5_5_closure.spef
  }
  if {$pass eq "constraints"} {
    set ::clock_tree_built 1
    read_flow_constraints
  }
}
puts "flat: before"
report_corner_slack

# the flat list: kind, pin, corner, mode, hold and setup slack (ps)
set target $::env(FLAT_HOLD_TARGET)
set needs {}
set rooms {}
set channel [open $::env(FLAT_LIST)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 6} {
    error "flat list: unparsed line '$line'"
  }
  lassign $line kind name corner mode hold setup
  # An output port's path runs from a tile's output register to the pin with no cell of the
  # top's to delay, so one short of the target is only named, unless it is under the guard band.
  if {$kind eq "PORT"} {
    if {$hold < $::env(FLAT_PORT_FLOOR)} {
      error "flat list: output port $name at $hold ps of hold in $corner $mode, which this stage does not repair"
    }
    if {$hold < $target} {
      puts "flat: output port $name at $hold ps of hold in $corner $mode, under the target and left"
    }
    continue
  }
  set shortfall [expr {$target - $hold}]
  if {![dict exists $needs $name $corner] || $shortfall > [dict get $needs $name $corner]} {
    dict set needs $name $corner $shortfall
  }
  if {$corner eq [lindex $::env(TIMING_CORNERS) 0]} {
    if {![dict exists $rooms $name] || $setup < [dict get $rooms $name]} {
      dict set rooms $name $setup
    }
  }
}
close $channel
set short {}
dict for {name corners} $needs {
  foreach corner $::env(TIMING_CORNERS) {
    if {[dict exists $corners $corner] && [dict get $corners $corner] > 0} {
      dict set short $name 1
    }
  }
}
puts "flat: [dict size $short] pins short of $target ps of hold across the levels"

# slack (ps) at a pin at one corner, from the worst path that ends there
proc scene_slack {pin side corner} {
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc slacks {pin} {
  set figures {}
  foreach corner $::env(TIMING_CORNERS) {
    foreach side {min max} {
      dict set figures $corner $side [scene_slack $pin $side $corner]
    }
  }
  return $figures
}

# the least hold cell whose delay covers a shortfall at every corner, from the
# cells' delay at SS and the share of it that they give at FF
proc flat_hold_cell {shortfalls} {
  set index 0
  set last [expr {[llength $::env(ECO_HOLD_CELLS)] / 2 - 1}]
  foreach {cell delay} $::env(ECO_HOLD_CELLS) {
    set covered 1
    dict for {corner shortfall} $shortfalls {
      if {$delay * [dict get $::env(FLAT_CORNER_SHARES) $corner] < $shortfall} {
        set covered 0
      }
    }
    if {$covered || $index >= $last} break
    incr index
  }
  return [lindex $::env(ECO_HOLD_CELLS) [expr {2 * $index}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
start_route_edits

# Drivers within the closure's margin of their capacitance limit on the closure's own wires get a
# buffer beside them, as the closure gives them on the repair's wires. The closure's routing can
# lengthen a net that was inside the margin before it: an AOI21x1 into a bridge register went from
# 19.2 fF of wire on the repair's routing to 23.0 fF on the closure's, and sign-off read 23.52 fF
# at its pin against the cell's limit of 23.04 fF (run top-route-22).
buffer_at_drivers [capacitance_pins $::env(FLAT_CAP_MARGIN)] BUFx4_ASAP7_75t_L flat_cap
puts "flat: after the capacitance buffers"
report_corner_slack

# A pin whose hold cell took its setup below the floor tries again on its worst hold path's own
# branch: the first cell input back from the pin whose own setup slack leaves the floor and the
# cell's delay at SS. Where an early path joins a late one ahead of a register, a delay after the
# join costs the late path, and one on the early path's branch ahead of the join costs it nothing.
# The mesh port's head_valid, where mesh_in_valid joins mesh_peer_up, kept 18.6 ps of setup and no
# room for a cell at its pin, and sign-off read it 1.4 ps short of hold at FF (run top-route-22).
proc hold_branch_pin {name delay} {
  set paths [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  foreach point [lrange [lreverse [get_property [lindex $paths 0] points]] 1 end] {
    set pin [get_property $point pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "" || $db_pin eq "NULL" || ![$db_pin isInputSignal]} continue
    if {[[[$db_pin getInst] getMaster] isBlock]} continue
    if {[pin_slack $pin max] >= $::env(FLAT_SETUP_FLOOR) + $delay} {
      return $pin
    }
  }
  return {}
}

proc hold_cell_delay {cell} {
  foreach {name delay} $::env(ECO_HOLD_CELLS) {
    if {$name eq $cell} {
      return $delay
    }
  }
  error "no delay listed for hold cell $cell"
}

# The cells of the ECO, repair and closure hold rounds that stand alone in a chain ahead of a top
# register's pin, each driving only the next, from the pin back.
proc pin_hold_chain {db_pin} {
  set chain {}
  set iterm $db_pin
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(eco|repair|closure)_hold_} [$inst getName]] ||
        ![regexp {^HB[1-4]xp67_} [[$inst getMaster] getName]]} break
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# The hold that each scene's worst hold path into a pin takes through a chain (ps): the arrival at
# the pin less that at the chain's first input, with the chain listed from the pin back.
proc chain_delays {chain name} {
  set first_input "[[lindex $chain end] getName]/A"
  set delays {}
  foreach scene [sta::scenes] {
    set paths [find_timing_paths -to [get_pins $name] -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    set arrivals {}
    foreach point [get_property [lindex $paths 0] points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $first_input] || ![dict exists $arrivals $name]} {
      error "hold path into $name at $scene does not pass $first_input"
    }
    dict set delays $scene [expr {[dict get $arrivals $name] - [dict get $arrivals $first_input]}]
  }
  return $delays
}

# Whether each input of the cell that drives a chain can take, on its own branch, the hold that
# the chain gives the pin: an input whose hold into the pin, less the chain's delay, would be
# short of the target at a scene needs the least cell that covers it, and setup into the pin
# through that input must leave the floor and that cell's delay at SS. Returns a reason where
# an input cannot, and an empty string where all can.
proc branches_take_chain {chain name target} {
  set driver [[[[lindex $chain end] findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return "its chain has no driver"
  }
  set join [$driver getInst]
  if {[[$join getMaster] isBlock] || [[$join getMaster] isSequential]} {
    return "its chain starts at [$join getName], a register or a stop"
  }
  set delays [chain_delays $chain $name]
  set first [lindex [sta::scenes] 0]
  foreach iterm [$join getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set input "[$join getName]/[[$iterm getMTerm] getName]"
    set shortfalls {}
    foreach scene [sta::scenes] {
      set paths [find_timing_paths -through [get_pins $input] -to [get_pins $name] -path_delay min -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} continue
      set left [expr {[get_property [lindex $paths 0] slack] - [dict get $delays $scene]}]
      if {$left < $target} {
        dict set shortfalls $scene [expr {$target - $left}]
      }
    }
    if {![dict size $shortfalls]} continue
    set cell [flat_hold_cell $shortfalls]
    set paths [find_timing_paths -through [get_pins $input] -to [get_pins $name] -path_delay max -scenes $first \
      -group_path_count 1 -endpoint_path_count 1]
    set room [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    if {$room < $::env(FLAT_SETUP_FLOOR) + [hold_cell_delay $cell]} {
      return [format "%s would need %s, and setup through it is %.1f ps" $input $cell $room]
    }
  }
  return ""
}

# A top register's pin short of the setup floor at SS whose earlier hold cells stand ahead of it
# loses them, where each input of the cell that drives them can take their hold on its own
# branch, and its hold is made up on its hold paths' branches in the rounds below: the shortfall
# that the flat list gave it at each corner grows by the hold that the cells took with them, and
# a pin that the list did not name is short of the target by the top's own figure. The earlier
# stages put every hold cell at the pin, where it delays each path that ends there: on run
# top-route-23 the mesh port's head_valid kept an HB3 and an HB1 (59 ps at SS in sign-off) after
# the AO21 where mesh_peer_up's late path joins the early paths from mesh_in_valid and from
# mesh_peer_up's other branch, and sign-off read its setup 5.73 ps short. A pin whose hold and
# setup paths share one branch keeps its cells.
set first [lindex $::env(TIMING_CORNERS) 0]
set branch {}
set spliced {}
set floor_pins {}
foreach path_end [find_timing_paths -path_delay max -scenes $first -slack_max $::env(FLAT_SETUP_FLOOR) \
  -group_path_count 1000 -endpoint_path_count 1] {
  lappend floor_pins [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
puts "flat: [expr {[llength $floor_pins] / 2}] endpoints under the setup floor of $::env(FLAT_SETUP_FLOOR) ps at $first"
foreach {name slack} $floor_pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "flat: endpoint $name at [format %.1f $slack] ps of setup is a port, left"
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {[[[$db_pin getInst] getMaster] isBlock]} {
    puts "flat: endpoint $name at [format %.1f $slack] ps of setup is a stop's pin, left"
    continue
  }
  set chain [pin_hold_chain $db_pin]
  if {![llength $chain]} {
    puts "flat: endpoint $name at [format %.1f $slack] ps of setup has no hold cell of its own, left"
    continue
  }
  set cells [lmap inst $chain {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}]
  set reason [branches_take_chain $chain $name $target]
  if {$reason ne ""} {
    puts [format "flat: endpoint %s at %.1f ps of setup keeps %s: %s" $name $slack [join $cells ", "] $reason]
    continue
  }
  set before [slacks $pin]
  # each splice takes the net that the one before it returned
  foreach inst $chain {
    set net [splice_out $inst]
  }
  lappend spliced $net
  set after [slacks [get_pins $name]]
  set figures {}
  foreach corner $::env(TIMING_CORNERS) {
    set loss [expr {[dict get $before $corner min] - [dict get $after $corner min]}]
    if {[dict exists $needs $name $corner]} {
      set need [expr {[dict get $needs $name $corner] + $loss}]
    } else {
      set need [expr {$target - [dict get $after $corner min]}]
    }
    if {$need > 0} {
      dict set needs $name $corner $need
      dict set short $name 1
    }
    lappend figures [format "%s hold %.1f to %.1f ps, short %.1f ps" $corner [dict get $before $corner min] \
      [dict get $after $corner min] $need]
  }
  set gain [expr {[dict get $after $first max] - [dict get $before $first max]}]
  if {[dict exists $rooms $name]} {
    dict set rooms $name [expr {[dict get $rooms $name] + $gain}]
  }
  dict set branch $name [format "its hold cells taken out at %.1f ps of setup" [dict get $before $first max]]
  puts [format "flat: endpoint %s, setup %.1f to %.1f ps at %s with %s taken out, %s" $name \
    [dict get $before $first max] [dict get $after $first max] $first [join $cells ", "] [join $figures "; "]]
}
puts "flat: after the hold cells taken out for setup"
report_corner_slack

set start {}
foreach name [dict keys $short] {
  set pin [get_pins $name]
  if {![llength $pin]} {
    error "flat list: no pin $name in the top"
  }
  dict set start $name [slacks $pin]
}

set serial 0
set refused {}
set added {}
for {set round 1} {$round <= $::env(FLAT_ROUNDS)} {incr round} {
  set inserted {}
  foreach name [dict keys $short] {
    if {[dict exists $refused $name]} continue
    set shortfalls {}
    set figures [slacks [get_pins $name]]
    foreach corner $::env(TIMING_CORNERS) {
      if {![dict exists $needs $name $corner]} continue
      set gained [expr {[dict get $figures $corner min] - [dict get $start $name $corner min]}]
      set left [expr {[dict get $needs $name $corner] - $gained}]
      if {$left > 0} {
        dict set shortfalls $corner $left
      }
    }
    if {![dict size $shortfalls]} {
      dict unset short $name
      continue
    }
    set cell [flat_hold_cell $shortfalls]
    if {[dict exists $branch $name]} {
      set sta_pin [hold_branch_pin $name [hold_cell_delay $cell]]
      if {$sta_pin eq {}} {
        dict set refused $name "[dict get $branch $name], and no branch of its hold path leaves room"
        continue
      }
      puts "flat: hold cell for $name on its branch at [get_full_name $sta_pin]"
    } else {
      set sta_pin [hold_target [get_pins $name]]
    }
    set net [get_full_name [get_nets -of_objects $sta_pin]]
    set box [[sta::sta_to_db_pin $sta_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell_name flat_hold_[incr serial]
    insert_buffer -buffer_cell $cell -net $net -load_pins [list $sta_pin] -location [list $x $y] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    dict set inserted $name $sta_pin
  }
  if {![dict size $inserted]} break

  # a cell that takes the pin's setup below either floor comes out again
  set first [lindex $::env(TIMING_CORNERS) 0]
  set removed 0
  dict for {name sta_pin} $inserted {
    set figures [slacks [get_pins $name]]
    set lost [expr {[dict get $start $name $first max] - [dict get $figures $first max]}]
    set room [expr {[dict exists $rooms $name] ? [dict get $rooms $name] : 1e6}]
    # A cell on a branch may leave the pin under the floor where it already was, but must not
    # take the pin's setup any lower (0.5 ps for the new cell's load).
    set floor $::env(FLAT_SETUP_FLOOR)
    set room_floor $floor
    if {[dict exists $branch $name]} {
      set floor [expr {min($floor, [dict get $start $name $first max] - 0.5)}]
      set room_floor [expr {min($room_floor, $room - 0.5)}]
    }
    if {[dict get $figures $first max] < $floor || $room - $lost < $room_floor} {
      splice_out [[[[sta::sta_to_db_pin $sta_pin] getNet] getFirstOutput] getInst]
      set reason [format "setup %.1f ps in the top's view, %.1f ps flat" [dict get $figures $first max] [expr {$room - $lost}]]
      if {[dict exists $branch $name]} {
        dict set refused $name "$reason with a cell on its branch"
      } else {
        dict set branch $name $reason
      }
      incr removed
    }
  }
  puts "flat: round $round, [expr {[dict size $inserted] - $removed}] hold cells kept, $removed taken out for setup"
}
dict for {name reason} $refused {
  puts "flat: hold left short at $name, $reason"
}
foreach name [dict keys $short] {
  if {[dict exists $refused $name]} continue
  set figures [slacks [get_pins $name]]
  set left {}
  foreach corner $::env(TIMING_CORNERS) {
    if {![dict exists $needs $name $corner]} continue
    set gained [expr {[dict get $figures $corner min] - [dict get $start $name $corner min]}]
    if {$gained < [dict get $needs $name $corner]} {
      lappend left [format "%s %.1f of %.1f ps" $corner $gained [dict get $needs $name $corner]]
    }
  }
  if {[llength $left]} {
    puts "flat: hold still short at $name after $::env(FLAT_ROUNDS) rounds, gained [join $left {, }]"
  }
}
puts "flat: after hold"
report_corner_slack

set edited $spliced
foreach inst [$block getInsts] {
  if {![regexp {^flat_(hold|cap)_} [$inst getName]]} continue
  lappend added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend edited $net
    }
  }
}
puts "flat: [llength $added] hold cells and capacitance buffers, [llength [lsort -unique $edited]] nets edited"
route_edits [lsort -unique $edited] {^flat_(hold|cap)_} $::env(RESULTS)/5_6_flat_drc.rpt
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(RESULTS)/5_6_flat.odb
