read_db $::env(SOURCE)/6_final.odb
set block [ord::get_db_block]

# Supply pins at the bumps. The grid's own supply pins run the length of its
# M9 straps and end at the die edge on M1 to M8, but the top is fed from its
# bumps alone. So each bump becomes a pin of its net: the M9 strap and the M8
# strap of that net nearest the bump's centre, each cut to the bump's pad. The
# bumps stand on the checkerboard that the grid was built for, VDD where the
# column and row add up to an even number.
if {[info exists ::env(BUMP_PITCH)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die_width [[$block getDieArea] xMax]
  set die_height [[$block getDieArea] yMax]
  set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
  set half_pad [expr {round($::env(BUMP_PAD) * $dbu) / 2}]
  set columns [expr {int(ceil(double($die_width) / $pitch))}]
  set rows [expr {int(ceil(double($die_height) / $pitch))}]
  set first_x [expr {$die_width / 2 - ($columns - 1) * $pitch / 2}]
  set first_y [expr {$die_height / 2 - ($rows - 1) * $pitch / 2}]

  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          dict lappend straps $net,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      odb::dbBPin_destroy $pin
    }
  }

  set bumps {VDD 0 VSS 0}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      set x [expr {$first_x + $column * $pitch}]
      set y [expr {$first_y + $row * $pitch}]
      set pin [odb::dbBPin_create [$block findBTerm $net]]
      # M9 straps run north to south, M8 straps west to east
      foreach {layer across along centre length} [list M9 $x $y 0 1 M8 $y $x 1 0] {
        set nearest ""
        foreach strap [dict get $straps $net,$layer] {
          set low [lindex $strap $length]
          set high [lindex $strap [expr {$length + 2}]]
          if {$along < $low || $along > $high} continue
          set offset [expr {abs(([lindex $strap $centre] + [lindex $strap [expr {$centre + 2}]]) / 2 - $across)}]
          if {$nearest eq "" || $offset < [lindex $nearest 0]} {
            set nearest [list $offset $strap]
          }
        }
        if {$nearest eq "" || [lindex $nearest 0] > $half_pad} {
          error "no $net strap on $layer under the bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
        }
        set shape [lindex $nearest 1]
        lset shape $length [expr {max([lindex $shape $length], $along - $half_pad)}]
        lset shape [expr {$length + 2}] [expr {min([lindex $shape [expr {$length + 2}]], $along + $half_pad)}]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$shape
      }
      $pin setPlacementStatus FIRM
      dict incr bumps $net
    }
  }
  puts "bump pins: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS on M9 and M8, $columns columns by $rows rows"
}

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
