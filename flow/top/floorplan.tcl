source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_cell_lefs
read_lef $::env(STOP_LEF)
read_cell_libraries SS
read_liberty -corner SS $::env(STOP_LIB_SS)
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

# scan-ready flops
# SDFH has pins that DFFHQN lacks, so swapMaster refuses it: each flop is rebuilt under its own name.
# Until the chains are stitched each scan input takes the flop's own data net, which keeps the
# capture function and leaves no input open.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan flops: $swapped"
set leftover [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$leftover} {
  error "$leftover flops have no scan twin"
}

# stop outline from its abstract
set stop_master [$db findMaster ers_stop]
set stop_width [$stop_master getWidth]
set stop_height [$stop_master getHeight]
if {$stop_width % $site_dbu || $stop_height % $row_dbu} {
  error "ers_stop outline [expr {$stop_width / double($dbu)}] x [expr {$stop_height / double($dbu)}] um is not on the site and row grid"
}
set stop_sites [expr {$stop_width / $site_dbu}]
set stop_rows [expr {$stop_height / $row_dbu}]
if {$stop_rows % 2} {
  error "ers_stop has $stop_rows rows; an odd count breaks rail parity in the mirrored row"
}

# Die: west region, four stops with three channels, east region; strips, two
# stop rows and the channel. The core leaves out the outermost row at the south
# and north edges, as the stop's does, so that rails fall on the same rows in
# both and pdngen keeps the edge rails' vias.
set die_sites [expr {$::env(WEST_SITES) + 4 * $stop_sites + 3 * $::env(CHANNEL_SITES) + $::env(EAST_SITES)}]
set die_rows [expr {2 * $::env(STRIP_ROWS) + 2 * $stop_rows + $::env(CHANNEL_ROWS)}]
set die_width [expr {$die_sites * $site_dbu}]
set die_height [expr {$die_rows * $row_dbu}]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
initialize_floorplan -site $site -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 $row_height [um $die_width] [um [expr {$die_height - $row_dbu}]]]
puts "die [um $die_width] x [um $die_height] um, $die_sites sites by $die_rows rows"

# stops: lower row 0 to 3 from the west in R0, upper row 4 to 7 from the east in MX
proc column_x {column} {
  global stop_sites site_dbu
  return [expr {($::env(WEST_SITES) + $column * ($stop_sites + $::env(CHANNEL_SITES))) * $site_dbu}]
}
set lower_y [expr {$::env(STRIP_ROWS) * $row_dbu}]
set upper_y [expr {($::env(STRIP_ROWS) + $stop_rows + $::env(CHANNEL_ROWS)) * $row_dbu}]

set stops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ers_stop" && [regexp {u_stop(\d)$} [$inst getName] -> id]} {
    dict set stops $id $inst
  }
}
if {[dict size $stops] != 8} {
  error "found [dict size $stops] ers_stop instances, expected 8"
}
dict for {id inst} $stops {
  if {$id < 4} {
    set column $id
    set y $lower_y
    set orient R0
  } else {
    set column [expr {7 - $id}]
    set y $upper_y
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation [column_x $column] $y
  $inst setPlacementStatus FIRM
}

# Tracks: the kit's, with the M4 and M5 grids moved onto the stops' pins, so
# that ring and cluster wires leave the stops on track.
source $tracks_tcl
set stop [dict get $stops 0]
foreach {layer_name along} {M4 y M5 x} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set offset ""
  foreach iterm [$stop getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer box
      if {[$shape_layer getName] eq $layer_name} {
        set offset [expr {$along eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        break
      }
    }
    if {$offset ne ""} break
  }
  if {$offset eq ""} {
    error "ers_stop has no $layer_name pin"
  }
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  odb::dbTrackGrid_destroy $grid
  if {$along eq "y"} {
    set y_origin [expr {$offset % $y_step}]
  } else {
    set x_origin [expr {$offset % $x_step}]
  }
  make_tracks $layer_name -x_offset [um $x_origin] -x_pitch [um $x_step] -y_offset [um $y_origin] -y_pitch [um $y_step]
}

# regions, in dbu
set west_box [list 0 0 [column_x 0] $die_height]
set east_box [list [expr {[column_x 3] + $stop_width}] 0 $die_width $die_height]
proc channel_box {column y} {
  global stop_width stop_height site_dbu
  set x0 [expr {[column_x $column] + $stop_width}]
  return [list $x0 $y [expr {$x0 + $::env(CHANNEL_SITES) * $site_dbu}] [expr {$y + $stop_height}]]
}

# fabric stage 2 in the middle of the horizontal channel
set middle [expr {$die_width / 2 / $site_dbu * $site_dbu}]
set half_width [expr {$::env(FABRIC_SITES) / 2 * $site_dbu}]
set fabric_box [list [expr {$middle - $half_width}] [expr {$lower_y + $stop_height}] [expr {$middle + $half_width}] $upper_y]

# the region beside each stop edge
dict for {id inst} $stops {
  set column [expr {$id < 4 ? $id : 7 - $id}]
  set y [expr {$id < 4 ? $lower_y : $upper_y}]
  set row [expr {$id < 4 ? "lower" : "upper"}]
  dict set beside $id west [expr {$column == 0 ? "west" : "channel[expr {$column - 1}]_$row"}]
  dict set beside $id east [expr {$column == 3 ? "east" : "channel${column}_$row"}]
  if {$column < 3} {
    dict set boxes channel${column}_$row [channel_box $column $y]
  }
}
dict set boxes west $west_box
dict set boxes east $east_box
dict set boxes fabric_middle $fabric_box

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

proc is_stop {inst} {
  return [expr {[[$inst getMaster] getName] eq "ers_stop"}]
}

# cells from a net forward to the registers it feeds, through at most depth gates
proc cone_forward {net depth} {
  set cells {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_stop $inst]} {
      continue
    }
    if {[is_register $inst]} {
      lappend registers $inst
    } elseif {$depth > 0} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [cone_forward [$output getNet] [expr {$depth - 1}]] more_cells more_registers
          lappend cells {*}$more_cells
          lappend registers {*}$more_registers
        }
      }
    }
  }
  return [list $cells $registers]
}

# cells from a net back to its driving register, through buffers and inverters
proc trace_back {net} {
  set cells {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list $cells $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [is_stop $inst]} {
      break
    }
    lappend cells $inst
    set net [[lindex $inputs 0] getNet]
  }
  return [list $cells {}]
}

proc assign {region cells} {
  global members
  foreach inst $cells {
    if {![dict exists $members $inst]} {
      dict set members $inst $region
    }
  }
}
set members {}

# ring links: every register that a stop's ring pin reads or writes sits on
# that pin's side, a link stage in a channel or the west region, the bridge in
# the east region
dict for {id inst} $stops {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      set region [dict get $beside $id west]
    } elseif {[$pin xMax] == [$box xMax]} {
      set region [dict get $beside $id east]
    } else {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [trace_back $net] cells register
      assign $region [concat $cells $register]
    } else {
      lassign [cone_forward $net 3] cells registers
      assign $region [concat $cells $registers]
    }
  }
}

# fabric pipeline: stage 1 from the west pins, stage 3 to the east pins, stage 2 between
set stage_one {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fbus_in* $name]} {
    lassign [cone_forward [$bterm getNet] 3] cells registers
    assign west [concat $cells $registers]
    lappend stage_one {*}$registers
  } elseif {[string match fbus_out* $name]} {
    lassign [trace_back [$bterm getNet]] cells register
    assign east [concat $cells $register]
  }
}
# by name, since the handles' own names are memory addresses
set stage_one_by_name {}
foreach register $stage_one {
  dict set stage_one_by_name [$register getName] $register
}
foreach name [lsort [dict keys $stage_one_by_name]] {
  set register [dict get $stage_one_by_name $name]
  foreach output [$register getITerms] {
    if {[$output isOutputSignal]} {
      lassign [cone_forward [$output getNet] 3] cells registers
      assign fabric_middle [concat $cells $registers]
    }
  }
}

# Mesh and configuration ports on the east edge, the ring's reset synchronizer
# on the west. The fabric's sits with fabric stage 2 in the middle, because its
# reset reaches all three stages in one cycle: from the middle it crosses half
# the block each way, from the west edge the whole of it.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^(mesh|cfg)_} $name]} {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [cone_forward $net 3] cells registers
      assign east [concat $cells $registers]
    } else {
      lassign [trace_back $net] cells register
      assign east [concat $cells $register]
    }
  } elseif {$name eq "ring_rst_n"} {
    lassign [cone_forward $net 1] cells registers
    assign west [concat $cells $registers]
  } elseif {$name eq "fabric_rst_n"} {
    lassign [cone_forward $net 1] cells registers
    assign fabric_middle [concat $cells $registers]
  }
}

# Logic and registers that feed the members of one region alone join that
# region, so that the bridge's queues and gates stay in the east region rather
# than spilling into the horizontal channel and crossing the stops. The search
# runs back from each region's registers and stops at other regions' members,
# the stops and the pins.
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}} {
      lappend pins $iterm
    }
  }
  return $pins
}
set feeds {}
foreach region [dict keys $boxes] {
  set queue {}
  dict for {inst owner} $members {
    if {$owner eq $region && [is_register $inst]} {
      lappend queue {*}[data_inputs $inst]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $seen $inst] || [is_stop $inst]} continue
    dict set seen $inst 1
    if {[dict exists $members $inst]} {
      if {[dict get $members $inst] ne $region} continue
    } else {
      dict lappend feeds $inst $region
    }
    lappend queue {*}[data_inputs $inst]
  }
}
dict for {inst regions} $feeds {
  if {[llength $regions] == 1} {
    assign [lindex $regions 0] [list $inst]
  }
}

# Every region is a fence for its members. The channels are exclusive, since
# only link stages belong there; the placement stage adds buffers on a link
# stage's nets to its channel, and cells that global placement puts in an end
# region or the middle of the horizontal channel to that region, before each
# legalization (the legalizer keeps every cell that is not a member out of a
# region, whatever its type).
dict for {region box} $boxes {
  set type [expr {[string match channel* $region] ? "EXCLUSIVE" : "INCLUSIVE"}]
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType $type
  odb::dbBox_create $fence {*}$box
  set group [odb::dbGroup_create $fence $region]
  dict set groups $region $group
}
dict for {inst region} $members {
  [dict get $groups $region] addInst $inst
}
dict for {region group} $groups {
  set count [llength [$group getInsts]]
  puts "region $region: $count cells"
  if {$count == 0} {
    error "region $region holds no cells"
  }
}

# pins
source $::env(FLOW_DIR)/top/pins.tcl

# rows under the stops go, with a keep-out in the channels and strips, then taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$::env(HALO_SITES) * $site_width}] -halo_width_y [expr {$::env(HALO_ROWS) * $row_height}]

read_constraints $::env(SDC)

write_db $::env(RESULTS)/2_1_floorplan.odb
