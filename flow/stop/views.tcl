source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/handoff/timing_view.tcl

set corner $::env(CORNER)
read_cell_libraries $corner
read_db $::env(RESULTS)/$::env(VIEW_SOURCE)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/$::env(DESIGN).lef
  exit
}

# the view leaves the input drive to the top, which times its own buffer into the pin
# A routed tile is timed through its tree, so that the clock-to-output arcs include the insertion
# that the top balances against.
set ::timing_view 1
if {$::env(VIEW_SOURCE) ne "2_place.odb"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC)
# extracted parasitics once the tile is routed, estimates before
set spef [file rootname $::env(RESULTS)/$::env(VIEW_SOURCE)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}
# The top's tap drives the clock pin with a slew of its own, which delays
# the tile's first buffer: 34 ps at SS made every check 10 ps later than an
# ideal edge did.
set_input_transition [dict get $::env(VIEW_CLOCK_SLEW) $corner] [get_ports ring_clk]
write_bounded_timing_model $::env(DESIGN)_$corner $::env(DESIGN) $::env(RESULTS)/$::env(DESIGN)_$corner.lib
