source $::env(FLOW_DIR)/handoff/open.tcl

# a parasitics read that errors or warns fails, as a constraints read does
proc read_parasitics {corners spef} {
  foreach corner $corners {
    utl::teeStringBegin
    set failed [catch {read_spef -corner $corner $spef} message]
    set log [utl::teeStringEnd]
    if {$failed} {
      error "reading $spef failed: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $log]
    if {[llength $warnings]} {
      error "$spef gave [llength $warnings] warnings:\n[join [lrange $warnings 0 19] \n]"
    }
  }
}

# The final database with the flow's extraction and the mode's constraints on
# the routed tree. The SDC picks the register nearest the mean arrival as it
# is read, so the parasitics come first, and they are read again for the port
# loads that it sets.
proc open_final {corners} {
  read_libraries $corners
  read_db $::env(SOURCE)/6_final.odb
  set spef $::env(SOURCE)/6_final.spef
  read_parasitics $corners $spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  read_parasitics $corners $spef
}

# Drivers that have a load but no parasitics fail. The tree's dummy loads and
# unread inputs have no wire to annotate.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unloaded 0
  set missed {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    set net [expr {$pin eq "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects $pin]}]
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
      lappend missed $driver
    } else {
      incr unloaded
    }
  }
  if {[llength $missed] || ![regexp {Found 0 partially unannotated} $report]} {
    error "[llength $missed] loaded drivers without parasitics ([lrange $missed 0 9]):\n$report"
  }
  return "every driver with a load annotated, $unloaded drivers without a load not"
}
