source $::env(FLOW_DIR)/common/platform.tcl

set design $::env(DESIGN)
set folder $::env(HANDOFF)
set mode $::env(MODE)
set corners $::env(CORNERS)

# a read that errors or warns fails
proc read_cleanly {what args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "$what failed: $message\n$log"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $log]
  if {[llength $warnings]} {
    error "$what gave [llength $warnings] warnings:\n[join [lrange $warnings 0 19] \n]"
  }
  return $log
}

# the kit's cells, and at the top the stop's hand-off views
define_corners {*}$corners
foreach corner $corners {
  foreach lib [liberty_files $corner $cell_vts] {
    read_liberty -corner $corner $lib
  }
  if {[info exists ::env(STOP_HANDOFF)]} {
    read_cleanly "ers_stop_$corner.lib" read_liberty -corner $corner $::env(STOP_HANDOFF)/ers_stop_$corner.lib
  }
}

read_cleanly "$design.v" read_verilog $folder/$design.v
read_cleanly "linking $design.v" link_design -no_black_boxes $design
puts "netlist: $design, [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# Drivers without a load (the tree's dummy loads, unread inputs) have no
# wire to annotate. Any other driver left out fails.
proc loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

foreach corner $corners {
  read_cleanly "${design}_$corner.spef" read_spef -corner $corner $folder/${design}_$corner.spef
  set report [read_cleanly "annotation of ${design}_$corner.spef" report_parasitic_annotation -report_unannotated]
  set unloaded 0
  set missed {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    if {[loads $driver]} {
      lappend missed $driver
    } else {
      incr unloaded
    }
  }
  if {[llength $missed] || ![regexp {Found 0 partially unannotated} $report]} {
    error "${design}_$corner.spef leaves [llength $missed] loaded drivers unannotated ([lrange $missed 0 9]):\n$report"
  }
  puts "parasitics $corner: every driver with a load annotated, $unloaded drivers without a load not"
}

read_cleanly "${design}_$mode.sdc" read_sdc $folder/${design}_$mode.sdc
set clocks [lmap clock [get_clocks *] {format "%s %g ps" [get_name $clock] [get_property $clock period]}]
puts "constraints $mode: clocks [join $clocks {, }],\
  [llength [get_ports -quiet -filter "direction == input" *]] inputs and\
  [llength [get_ports -quiet -filter "direction == output" *]] outputs"
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
set findings [regexp -all -inline -line {^Warning.*$} $report]
puts "constraints $mode: check_setup [expr {[llength $findings] ? [join $findings {; }] : {clean}}]"
puts $report

# worst slack a corner, as this reading of the views gives it
foreach corner $corners {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
    set report [sta::redirect_string_end]
    set worst ""
    foreach {-> slack} [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$} $report] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks $corner $side $worst
  }
  set figures [lmap side {max min} {
    set slack [dict get $slacks $corner $side]
    expr {$slack eq "" ? "no path" : "$slack ps"}
  }]
  puts "timing $mode $corner: setup [lindex $figures 0], hold [lindex $figures 1]"
}
