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

# The cells that match a pattern are legalized with every other cell held.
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
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $pattern [$inst getName]]} {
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

# signal nets on the cells that touch a new cell's outline in its row
proc neighbour_nets {pattern} {
  set block [ord::get_db_block]
  set rows {}
  set new {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
    if {[string match $pattern [$inst getName]]} {
      lappend new $inst
    }
  }
  set nets {}
  foreach inst $new {
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box xMax] < [$box xMin] || [$other_box xMin] > [$box xMax]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# The edited nets and the nets of the new cells' neighbours routed again.
# An ECO's detailed route can stop on a pin without an access point
# (DRT-1231) beside a new cell, on a net that was not touched, so those nets
# lose their wires too, and any pin named in that error has its net routed
# again in a further round.
proc route_edits {edited pattern drc_report} {
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  place_new_cells $pattern
  set nets [concat $edited [neighbour_nets $pattern]]
  puts "nets routed again: [llength [lsort -unique $nets]]"
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  for {set round 1} {1} {incr round} {
    set transcript $drc_report.log
    if {![catch {tee -file $transcript [list detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]} message]} break
    set channel [open $transcript]
    set message "$message\n[read $channel]"
    close $channel
    if {$round >= 4 || ![regexp {does not have access point} $message]} {
      error $message
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach {match inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $message] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      set net [[$inst findITerm $pin_name] getNet]
      puts "no access point at $inst_name/$pin_name: [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "detailed route: $violations violations"
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
}
