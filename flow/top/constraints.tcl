# The flow times the sign-off constraints with scan enable and test mode
# free, so that their nets are buffered and shift paths are repaired too;
# sign-off's modes hold them by case analysis. They change only between scan
# clocks, ten ring periods apart, so the flow times them over ten cycles.
# Free, the test controls (delayed on ring_clk) reach the fabric registers
# too; the clocks are asynchronous, so those paths are not timed across.
proc read_flow_constraints {} {
  set ::port_reference_shift {}
  install_port_delay_shift
  read_constraints $::env(SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
  set_clock_groups -asynchronous -group [get_clocks ring_clk] -group [get_clocks fabric_clk]
}

# With several corners loaded, the constraints count port delays from the one
# register nearest the mean at every corner together, while sign-off, one
# corner a session, counts from the register nearest the mean at that corner.
# The flow read the mesh inputs of top-route-21 5 ps kinder than sign-off at
# both setup (SS) and hold (FF). Each port delay here is therefore widened by
# the most that its reference lies on the kind side of sign-off's at any
# corner, so that no port path reads kinder than in sign-off.
proc port_reference_shift {clock reference} {
  set key "[sta::get_name $clock] [get_full_name $reference]"
  if {[dict exists $::port_reference_shift $key]} {
    return [dict get $::port_reference_shift $key]
  }
  lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
  set rising [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name]
  set later 0.0
  set earlier 0.0
  dict for {corner mean} $means {
    set nearest {}
    dict for {pin corners} $pins {
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {$nearest eq "" || abs($offset) < abs($nearest)} {
        set nearest $offset
      }
    }
    set shift [expr {[dict get $rising $corner] - $mean - $nearest}]
    set later [expr {max($later, $shift)}]
    set earlier [expr {max($earlier, -$shift)}]
  }
  puts [format "port delays of %s from %s: reference up to %.1f ps later and %.1f ps earlier than sign-off's" \
    $name [get_full_name $reference] [sta::time_sta_ui $later] [sta::time_sta_ui $earlier]]
  dict set ::port_reference_shift $key [list $later $earlier]
  return [list $later $earlier]
}

# An input's arrival is later by the reference's earlier shift for setup and
# earlier by its later shift for hold; an output's external setup and hold
# grow by the later and the earlier shift.
proc install_port_delay_shift {} {
  if {[info commands ::port_reference_shift::input_delay] ne ""} {
    return
  }
  namespace eval ::port_reference_shift {}
  rename ::sta::set_input_delay_cmd ::port_reference_shift::input_delay
  rename ::sta::set_output_delay_cmd ::port_reference_shift::output_delay
  proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    if {$reference ne "NULL" && [llength [sta::scenes]] > 1} {
      lassign [port_reference_shift $clock $reference] later earlier
      set delay [expr {$side eq "max" ? $delay + $earlier : $side eq "min" ? $delay - $later : $delay}]
    }
    ::port_reference_shift::input_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
  proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    if {$reference ne "NULL" && [llength [sta::scenes]] > 1} {
      lassign [port_reference_shift $clock $reference] later earlier
      set delay [expr {$side eq "max" ? $delay + $later : $side eq "min" ? $delay - $earlier : $delay}]
    }
    ::port_reference_shift::output_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
}
