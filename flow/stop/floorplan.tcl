source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl

read_cell_lefs
read_cell_libraries SS
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan-ready flops
# SDFH has pins that DFFHQN lacks, so swapMaster refuses it: each flop is rebuilt under its own name.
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
  incr swapped
}
puts "scan flops: $swapped"
set leftover [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$leftover} {
  error "$leftover flops have no scan twin"
}

# outline
# The outline is frozen at its RTL-freeze size, 52% of the scan-ready cell area at 1.5:1 then. A row
# count of 4 mod 8 puts the M4 tracks (0.048 pitch, 0.012 offset) symmetric about the middle, so the
# pins of a mirrored tile stay on the top's tracks. A site count of 6 mod 8 with the top's 186-site
# channels puts every tile of a row on the same M5 track phase. The core keeps one empty row at the
# south and north edges, because pdngen drops the vias of a rail that lies on the outline.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set rows $::env(DIE_ROWS)
set sites $::env(DIE_SITES)
if {$rows % 8 != 4 || $sites % 8 != 6} {
  error "outline of $sites sites by $rows rows is off the track phase"
}
set die_width [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]
set core_height [expr {($rows - 2) * $row_height}]
puts [format "cell area %.1f um2, outline %.3f x %.3f um, %d sites by %d rows, %d core rows, utilization %.1f%%" \
  $cell_area $die_width $die_height $sites $rows [expr {$rows - 2}] [expr {100.0 * $cell_area / ($die_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $tracks_tcl

# ring pins
# East-bound pins take the north half and west-bound the south half, control bits and header next to
# the middle. A pin and its partner on the other edge share a track, so tiles line up across a channel.
proc ring_suffixes {prefix} {
  set suffixes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${prefix}_(.*)\$" [$bterm getName] -> suffix]} {
      lappend suffixes $suffix
    }
  }
  return [lsort -command compare_ring_bits $suffixes]
}

proc ring_rank {suffix} {
  if {[regexp {^flit\[(\d+)\]$} $suffix -> bit]} {
    return [expr {1000 - $bit}]
  }
  return [lsearch {valid token credit} $suffix]
}

proc compare_ring_bits {a b} {
  return [expr {[ring_rank $a] - [ring_rank $b]}]
}

proc track_y {track} {
  return [expr {0.012 + 0.048 * $track}]
}

set pin_length 0.192
set half_tracks [expr {int(($die_height / 2 - 0.012) / 0.048)}]
set margin_tracks 20
foreach {direction west_prefix east_prefix} {north eb_in eb_out south wb_out wb_in} {
  set suffixes [ring_suffixes $west_prefix]
  if {$suffixes ne [ring_suffixes $east_prefix]} {
    error "$west_prefix and $east_prefix ports do not pair up"
  }
  set step [expr {($half_tracks - 2 * $margin_tracks) / [llength $suffixes]}]
  set index 0
  foreach suffix $suffixes {
    set offset [expr {$margin_tracks + $index * $step}]
    if {$direction eq "north"} {
      set track [expr {$half_tracks + 1 + $offset}]
    } else {
      set track [expr {$half_tracks - $offset}]
    }
    set y [track_y $track]
    place_pin -pin_name ${west_prefix}_$suffix -layer M4 -location [list 0 $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    place_pin -pin_name ${east_prefix}_$suffix -layer M4 -location [list $die_width $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr index
  }
}

# M5 tracks clear of the power straps
# Pins keep 0.3 um from a strap pair, or pdngen drops the strap's vias to the edge rails.
set pair_width [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
set strap_edges {}
for {set x $::env(STRAP_OFFSET)} {$x < $die_width} {set x [expr {$x + $::env(STRAP_PITCH)}]} {
  lappend strap_edges [list [expr {$x - 0.3}] [expr {$x + $pair_width + 0.3}]]
}

proc free_track_x {x} {
  global strap_edges
  set track [expr {round(($x - 0.012) / 0.048)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set center [expr {0.012 + 0.048 * $candidate}]
      set clear 1
      foreach edge $strap_edges {
        if {$center > [lindex $edge 0] && $center < [lindex $edge 1]} {
          set clear 0
        }
      }
      if {$clear && ![info exists ::used_tracks($candidate)]} {
        set ::used_tracks($candidate) 1
        return $center
      }
    }
  }
  error "no free M5 track near $x"
}

proc place_edge_pin {name x y} {
  place_pin -pin_name $name -layer M5 -location [list [free_track_x $x] $y] \
    -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
}

# cluster pins along the south edge, inject then reply then eject
set cluster_ports {}
foreach group {cl_inj_ cl_rep_ cl_ring_up cl_ej_} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match ${group}* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lappend cluster_ports {*}[lsort -dictionary $names]
}
set cluster_margin 4.0
set step [expr {($die_width - 2 * $cluster_margin) / [llength $cluster_ports]}]
set index 0
foreach name $cluster_ports {
  place_edge_pin $name [expr {$cluster_margin + ($index + 0.5) * $step}] 0
  incr index
}

# clock, reset, straps and scan on the north edge
# Chain i runs down and back up the i-th eighth of the tile, so its scan_in and scan_out sit above it.
place_edge_pin ring_clk [expr {$die_width / 2}] $die_height
place_edge_pin ring_rst_n [expr {$die_width / 2 - 2.0}] $die_height
place_edge_pin scan_en [expr {$die_width / 2 + 2.0}] $die_height
for {set bit 0} {$bit < 3} {incr bit} {
  place_edge_pin "stop_id\[$bit\]" [expr {$die_width / 2 - 4.0 - $bit}] $die_height
}
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [expr {$die_width / $chains}]
  place_edge_pin "scan_in\[$chain\]" [expr {($chain + 0.25) * $strip}] $die_height
  place_edge_pin "scan_out\[$chain\]" [expr {($chain + 0.75) * $strip}] $die_height
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell

# the scan inputs are open until placement stitches the chains, so only the constraints are checked here
read_constraints $::env(SDC)

write_db $::env(RESULTS)/2_1_floorplan.odb
