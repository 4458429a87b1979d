source $::env(FLOW_DIR)/handoff/open.tcl
source $::env(FLOW_DIR)/handoff/timing_view.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $::env(SOURCE)/6_final.odb

# The view leaves the input drive out, because the integrator times its own
# driver into each pin. The stop's SDC drops its driving cells for a timing
# view, and those of the top's SDC are set aside while it is read.
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

read_spef $::env(SPEF)
# the stop's clock pin takes the slew of the top's tap, as in the views that the top was closed with
if {[info exists ::env(VIEW_CLOCK_SLEW)]} {
  set_input_transition [dict get $::env(VIEW_CLOCK_SLEW) $corner] [get_ports ring_clk]
}
write_bounded_timing_model $::env(DESIGN)_$corner $::env(DESIGN) $::env(OUTPUT)
