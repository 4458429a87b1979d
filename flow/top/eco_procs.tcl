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
