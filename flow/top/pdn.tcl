source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_db $::env(RESULTS)/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]
set core_y [[$block getCoreArea] yMin]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# stop rows
set lower_bottom $die_height
set lower_top 0
set upper_bottom $die_height
set stops_west $die_width
set stops_east 0
set stop_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend stop_columns [list [$box xMin] [$box xMax]]
  if {[$box yMax] < $middle_y} {
    set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
  set stops_west [expr {min($stops_west, [$box xMin])}]
  set stops_east [expr {max($stops_east, [$box xMax])}]
}

# Fabric bands on M6, over each stop row beside the horizontal channel. Temporary
# obstructions on M6 and M7 keep the straps out and go once the grid is built.
set band_height [expr {$::env(FABRIC_BAND_TRACKS) * [[$tech findLayer M6] getPitch]}]
set blockers {}
foreach band [list [list $stops_west [expr {$lower_top - $band_height}] $stops_east $lower_top] \
                   [list $stops_west $upper_bottom $stops_east [expr {$upper_bottom + $band_height}]]] {
  puts "fabric band: [lmap value $band {um $value}] um"
  foreach layer {M6 M7} {
    lappend blockers [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$band]
  }
}

# Strap pairs, VDD then VSS, given by the centre of a pair; pdngen's offset is
# to the first strap's centre line from the core's edge.
proc pair_offset {centre origin width spacing pitch} {
  set first [expr {$centre - ($width + $spacing) / 2.0 - $origin}]
  while {$first < 0} {
    set first [expr {$first + $pitch}]
  }
  return [um [expr {round(fmod($first, $pitch))}]]
}

# bumps: a checkerboard on BUMP_PITCH, centred on the block
set bump_pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set columns [expr {int(ceil(double($die_width) / $bump_pitch))}]
set bump_rows [expr {int(ceil(double($die_height) / $bump_pitch))}]
set first_column [expr {$middle_x - ($columns - 1) * $bump_pitch / 2}]
set first_row [expr {$middle_y - ($bump_rows - 1) * $bump_pitch / 2}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER

# rails, and M5 straps in every region that holds rows (the stops block M5 over themselves)
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
set m5_width [expr {round($::env(M5_STRAP_WIDTH) * $dbu)}]
set m5_spacing [expr {round($::env(M5_STRAP_SPACING) * $dbu)}]
set m5_pitch [expr {round($::env(M5_STRAP_PITCH) * $dbu)}]
add_pdn_stripe -grid top -layer M5 -width [um $m5_width] -spacing [um $m5_spacing] -pitch [um $m5_pitch] \
  -offset [pair_offset $middle_x 0 $m5_width $m5_spacing $m5_pitch]

# A single strap pair is a stripe whose pitch exceeds the die.
set once [expr {2 * max($die_width, $die_height)}]

# The vertical channels and end regions hold the repeaters and clock buffers
# where the fabric bands cross them, fed from above and below by M5 alone, so
# they take a second M5 pair between each two. The strips keep the plain
# pitch, since the cluster pins leave the stops on M5 there.
set half_pair [expr {$m5_width + $m5_spacing / 2}]
set clearance [expr {round($::env(M5_STRAP_CLEARANCE) * $dbu)}]
set gaps {}
set west 0
foreach column [lsort -unique -integer -index 0 $stop_columns] {
  lappend gaps [list $west [lindex $column 0]]
  set west [lindex $column 1]
}
lappend gaps [list $west $die_width]
set extra_pairs 0
foreach gap $gaps {
  lassign $gap west east
  set centre [expr {$middle_x + $m5_pitch / 2 + \
    int(ceil(double($west + $half_pair + $clearance - $middle_x - $m5_pitch / 2) / $m5_pitch)) * $m5_pitch}]
  while {$centre + $half_pair + $clearance <= $east} {
    add_pdn_stripe -grid top -layer M5 -width [um $m5_width] -spacing [um $m5_spacing] -pitch [um $once] \
      -number_of_straps 1 -offset [pair_offset $centre 0 $m5_width $m5_spacing $once]
    incr extra_pairs
    set centre [expr {$centre + $m5_pitch}]
  }
}
puts "straps: $extra_pairs more M5 pairs in the vertical channels and end regions"

# M6 pairs mirror about the middle of the horizontal channel, with a pair on its
# centre line and one in each strip, about UPPER_STRAP_PITCH apart
set width [expr {round($::env(UPPER_STRAP_WIDTH) * $dbu)}]
set spacing $width
set strip_centre [expr {($core_y + $lower_bottom) / 2}]
set steps [expr {round(($middle_y - $strip_centre) / ($::env(UPPER_STRAP_PITCH) * $dbu))}]
set m6_pitch [expr {($middle_y - $strip_centre) / $steps}]
add_pdn_stripe -grid top -layer M6 -width [um $width] -spacing [um $spacing] -pitch [um $m6_pitch] \
  -offset [pair_offset $middle_y $core_y $width $spacing $m6_pitch]

# One more M6 pair inside each edge of the horizontal channel, for the
# repeaters and clock buffers that bunch where the vertical channels and the
# fabric bands meet it, with VSS, the worse rail, next to the stops
set inset [expr {round($::env(CHANNEL_EDGE_INSET) * $dbu)}]
foreach {centre first} [list [expr {$lower_top + $inset}] GROUND [expr {$upper_bottom - $inset}] POWER] {
  add_pdn_stripe -grid top -layer M6 -width [um $width] -spacing [um $spacing] -pitch [um $once] \
    -number_of_straps 1 -starts_with $first -offset [pair_offset $centre $core_y $width $spacing $once]
}

# M7 pairs about UPPER_STRAP_PITCH apart, mirrored about the middle of the block
set m7_pitch [expr {round($::env(UPPER_STRAP_PITCH) * $dbu)}]
add_pdn_stripe -grid top -layer M7 -width [um $width] -spacing [um $spacing] -pitch [um $m7_pitch] \
  -offset [pair_offset $middle_x 0 $width $spacing $m7_pitch]

# M8 and M9 pairs every BUMP_STRAP_PITCH, one under each bump row and column
# and the rest between them
set bump_width [expr {round($::env(BUMP_STRAP_WIDTH) * $dbu)}]
set bump_spacing [expr {round($::env(BUMP_STRAP_SPACING) * $dbu)}]
set strap_pitch [expr {round($::env(BUMP_STRAP_PITCH) * $dbu)}]
add_pdn_stripe -grid top -layer M8 -width [um $bump_width] -spacing [um $bump_spacing] -pitch [um $strap_pitch] \
  -offset [pair_offset $first_row $core_y $bump_width $bump_spacing $strap_pitch]
add_pdn_stripe -grid top -layer M9 -width [um $bump_width] -spacing [um $bump_spacing] -pitch [um $strap_pitch] \
  -offset [pair_offset $first_column 0 $bump_width $bump_spacing $strap_pitch]

# Vias above M5 stand apart by the deck's cut spacing: pdngen's default arrays
# break V6 spacing (0.045) and the M8 to M9 cuts fail the GDS wire check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# the stops' M5 straps join the M6 straps over them
define_pdn_grid -name stops -macro -cells ers_stop -voltage_domains CORE
add_pdn_connect -grid stops -layers {M5 M6}

pdngen

foreach blocker $blockers {
  odb::dbObstruction_destroy $blocker
}

# M8 and M9 get the extraction rules' resistance, which the kit's layer data leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Bump feed points for sign-off: five points along each bump's own M9 strap,
# within its 16 um pad, so that the pad's width counts.
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$first_column + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$first_row + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set strap ""
    foreach candidate [dict get $straps $net] {
      if {$strap eq "" || abs($candidate - $x) < abs($strap - $x)} {
        set strap $candidate
      }
    }
    foreach step {-6 -3 0 3 6} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} [um $strap] [expr {[um $y] + $step}]]
    }
  }
}
set channel [open $::env(RESULTS)/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
puts "bumps: $columns columns by $bump_rows rows, [expr {[llength [dict get $sources VDD]] / 5}] VDD and [expr {[llength [dict get $sources VSS]] / 5}] VSS"

write_db $::env(RESULTS)/2_2_pdn.odb
