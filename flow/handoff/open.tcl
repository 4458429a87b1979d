source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# the kit's cells, and at the top the stop's timing views that it was closed with
proc read_libraries {corners} {
  read_cell_libraries $corners
  if {[info exists ::env(STOP_VIEWS)]} {
    foreach corner $corners {
      read_liberty -corner $corner $::env(STOP_VIEWS)/ers_stop_$corner.lib
    }
  }
}
