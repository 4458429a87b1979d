source $::env(FLOW_DIR)/common/platform.tcl

set design $::env(DESIGN)
set folder $::env(HANDOFF)

# abstract
read_lef $tech_lef
read_lef $folder/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$design.lef holds no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

set signal_pins {}
set signal_layers {}
set sides {}
set supply {}
foreach term [$master getMTerms] {
  set layers {}
  set box ""
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      dict incr layers [[$shape getTechLayer] getName]
      set box [expr {$box eq "" ? [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] : \
        [list [expr {min([lindex $box 0], [$shape xMin])}] [expr {min([lindex $box 1], [$shape yMin])}] \
          [expr {max([lindex $box 2], [$shape xMax])}] [expr {max([lindex $box 3], [$shape yMax])}]]}]
    }
  }
  if {![dict size $layers]} {
    error "pin [$term getName] has no shape"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supply [$term getName] [list [llength [$term getMPins]] [lsort [dict keys $layers]]]
    continue
  }
  lappend signal_pins [$term getName]
  foreach layer [dict keys $layers] {
    dict incr signal_layers $layer
  }
  lassign $box x1 y1 x2 y2
  if {$x1 == 0} {
    dict incr sides west
  } elseif {$x2 == $width} {
    dict incr sides east
  } elseif {$y1 == 0} {
    dict incr sides south
  } elseif {$y2 == $height} {
    dict incr sides north
  } else {
    dict incr sides inside
  }
}
set blocked {}
foreach shape [$master getObstructions] {
  if {![$shape isVia]} {
    dict set blocked [[$shape getTechLayer] getName] 1
  }
}
puts [format "lef: %s, %.3f x %.3f um, %d signal pins (%s), by side (%s)" $design \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $signal_pins] \
  [join [lmap {layer count} [lsort -stride 2 $signal_layers] {string cat $layer " " $count}] {, }] \
  [join [lmap {side count} [lsort -stride 2 $sides] {string cat $side " " $count}] {, }]]
dict for {net pins} $supply {
  puts "lef: supply pin $net, [lindex $pins 0] ports on [join [lindex $pins 1] {, }]"
}
puts "lef: obstructions on [join [lsort [dict keys $blocked]] {, }]"
if {![llength $signal_pins] || [dict size $supply] != 2} {
  error "$design.lef has [llength $signal_pins] signal pins and supply pins [dict keys $supply]"
}
set lef_pins [lsort [concat $signal_pins [dict keys $supply]]]

# timing views, one a corner
# write_timing_model gives the supply pins as plain inputs, so they are
# matched by name and counted apart.
foreach corner $::env(CORNERS) {
  read_liberty $folder/${design}_$corner.lib
  set library ${design}_$corner
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    error "${design}_$corner.lib holds no cell $design in a library $library"
  }
  set pins {}
  set supply_pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_bus]} continue
    lappend pins [$pin name]
    if {[dict exists $supply [$pin name]]} {
      lappend supply_pins "[$pin name] ([expr {[$pin is_pwr_gnd] ? {supply} : [sta::liberty_port_direction $pin]}])"
    }
  }
  set pins [lsort $pins]
  if {$pins ne $lef_pins} {
    set missing [lmap pin $lef_pins {expr {$pin in $pins ? [continue] : $pin}}]
    set extra [lmap pin $pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    error "${design}_$corner.lib and $design.lef differ in their pins: [llength $missing] not in the Liberty\
      ([lrange $missing 0 9]), [llength $extra] not in the LEF ([lrange $extra 0 9])"
  }
  set roles {}
  set clocks {}
  set arcs 0
  foreach edge [concat {*}[get_timing_edges -of_objects $cell]] {
    set role [$edge role]
    dict incr roles $role
    incr arcs [llength [$edge timing_arcs]]
    if {$role in {setup hold {Reg Clk to Q}}} {
      dict set clocks [[$edge from] name] 1
    }
  }
  if {![dict exists $roles setup] || ![dict exists $roles {Reg Clk to Q}]} {
    error "${design}_$corner.lib has no setup or clock-to-output arcs: $roles"
  }
  puts "liberty $corner: $library, [llength $pins] pins as in the LEF, supply pins [join $supply_pins {, }],\
    clocks [join [lsort [dict keys $clocks]] {, }], [llength [concat {*}[get_timing_edges -of_objects $cell]]] arc sets\
    ([join [lmap {role count} [lsort -stride 2 $roles] {string cat $role " " $count}] {, }]), $arcs arcs"
}
