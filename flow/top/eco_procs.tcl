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

# The edited nets get new guides from an incremental global route, and then
# every net is routed again in detail on its guides. An ECO's detailed route
# over the old wires stopped on a pin without an access point (DRT-1231)
# beside a new cell, on a net that was not touched, and once that net's wire
# was taken off too it ended with 3,992 violations after 64 iterations.
proc route_edits {edited pattern drc_report} {
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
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
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "detailed route: $violations violations"
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
}
