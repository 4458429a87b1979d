# port reference against sign-off's
# Sign-off times each corner in a session of its own, so its port delays count from the register
# nearest that corner's mean arrival. With SS and FF loaded together the reference is the register
# nearest both means at once, which in run stop-route-10 sat 16.6 ps earlier at SS and read the
# reply inputs that much kinder than sign-off. The offsets give the extra margin that the ports need.
proc reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen [lindex [array get ::clock_arrival::chosen $name,*] 1]
  if {$chosen eq "" || ![dict exists $pins $chosen]} {
    error "no reference register of $clock in this session"
  }
  set offsets {}
  dict for {corner mean} $means {
    set nearest ""
    set nearest_offset ""
    dict for {pin corners} $pins {
      set offset [expr {abs([dict get $corners $corner] - $mean)}]
      if {$nearest eq "" || $offset < $nearest_offset} {
        set nearest $pin
        set nearest_offset $offset
      }
    }
    dict set offsets $corner [sta::time_sta_ui [expr {[dict get $pins $chosen $corner] - [dict get $pins $nearest $corner]}]]
  }
  return $offsets
}

# Against a later sign-off reference, input setup and output hold lose the difference, and against
# an earlier one input hold and output setup do.
proc port_slack_against_signoff {offsets} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set figures {}
  foreach name [sta::scenes] {
    set offset [dict get $offsets $name]
    set later [expr {max(0.0, -$offset)}]
    set earlier [expr {max(0.0, $offset)}]
    set slack {}
    foreach {side ports direction loss} [list max $inputs -from $later min $outputs -to $later \
        min $inputs -from $earlier max $outputs -to $earlier] {
      set path [find_timing_paths -path_delay $side -scene $name $direction $ports -group_path_count 1]
      if {[llength $path]} {
        lappend slack [expr {[get_property [lindex $path 0] slack] - $loss}]
      } else {
        lappend slack INF
      }
    }
    dict set figures $name $slack
  }
  return $figures
}

proc report_port_slack_against_signoff {offsets} {
  dict for {name slack} [port_slack_against_signoff $offsets] {
    puts [format "%s: reference %+.1f ps from sign-off's; against it input setup %s, output hold %s, input hold %s, output setup %s ps" \
      $name [dict get $offsets $name] {*}[lmap value $slack {expr {$value eq "INF" ? "INF" : [format %.1f $value]}}]]
  }
}
