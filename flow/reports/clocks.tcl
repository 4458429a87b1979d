source $::env(FLOW_DIR)/reports/open.tcl

set corners $::env(CORNERS)
open_final $corners
check_annotation
puts "clocks: $::env(DESIGN), $::env(SOURCE)/6_final.odb with 6_final.spef, $::env(SDC) in $::env(SIGNOFF_MODE),\
  corners [join $corners {, }], latencies at register clock pins midway between early and late"

# The top's registers are measured without the stops, whose registers are
# their clock pins plus the insertion delay of their views.
if {$::env(DESIGN) eq "ers_top"} {
  source $::env(FLOW_DIR)/top/trunk.tcl
  set stops [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  report_stop_balance $stops
  foreach clock {ring_clk fabric_clk} {
    dict for {corner figures} [register_arrivals $clock] {
      lassign $figures mean earliest latest count
      puts [format "%s %s: skew %.1f ps over the top's %d registers" $clock $corner [expr {$latest - $earliest}] $count]
    }
  }
} else {
  source $::env(FLOW_DIR)/stop/reports.tcl
  report_clock_tree ring_clk scan_en
}
