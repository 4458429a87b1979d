source $::env(FLOW_DIR)/handoff/open.tcl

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
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUTPUT)
