# A timing view whose setup and hold checks carry the derates.
# write_timing_model leaves the session's derates out (a view of the routed
# stop read the same with 0.95 and 1.05 as without them), and a derate set
# at the level above applies to the view's delay arcs but not to its checks,
# so every input read up to 5% of the tile's clock insertion kind at the top
# (about 14 ps of hold at SS on run stop-route-11). Each check is measured
# again here as the slack of an input that changes at the clock's edge, with
# no uncertainty and no common path pessimism removal, and the view keeps
# the larger of the two figures. The same measure without derates must give
# the writer's own figures; a check where it does not keeps the writer's
# figure and is named, and the view is not written if more than one in
# twenty disagree. The session is left without derates.
proc write_bounded_timing_model {library cell path} {
  set draft $path.draft
  write_timing_model -library_name $library -cell_name $cell $draft
  set channel [open $draft]
  set text [read $channel]
  close $channel

  # the writer's checks: pin, clock, type, rise, fall and their place in the text
  set pin_expression {pin\("([^"]+)"\) \{}
  set check_expression {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}}
  set pins [regexp -all -inline -indices $pin_expression $text]
  set matches [regexp -all -inline -indices $check_expression $text]
  set checks {}
  set index -2
  foreach {match clock_range type_range rise_range fall_range} $matches {
    while {$index + 2 < [llength $pins] && [lindex $pins $index+2 0] < [lindex $match 0]} {
      incr index 2
    }
    if {$index < 0} {
      error "timing view: a check ahead of any pin in $draft"
    }
    set name [string range $text {*}[lindex $pins $index+1]]
    lappend checks [list $name [string range $text {*}$clock_range] [string range $text {*}$type_range] \
      [string range $text {*}$rise_range] [string range $text {*}$fall_range] {*}$match]
  }
  if {![llength $checks]} {
    error "timing view: no setup or hold check found in $draft"
  }
  set other_checks [regexp -all {timing_type : (recovery|removal|setup|hold)_falling|timing_type : (recovery|removal)_rising} $text]
  if {$other_checks} {
    error "timing view: $other_checks checks of a kind that this measure does not handle in $draft"
  }

  # The inputs keep the constraints' delays, which count from a register of
  # the block and cannot be replaced, and each check is taken from the port's
  # own arrival. Without common path pessimism removal the register's clock
  # shares no credit with the capturing register's, as at the level above.
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  foreach check $checks {
    lassign $check name clock
    if {![dict exists $clock_of $clock]} {
      error "timing view: no clock at pin $clock"
    }
  }
  sta::set_crpr_enabled 0
  # paths through to an output are the view's delay arcs, not its checks
  set_false_path -to [all_outputs]

  # under the session's derates first, then without them
  set derated [measure_checks $checks]
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
  }
  set unity [measure_checks $checks]

  set kept {}
  set worst 0.0
  set worst_pin ""
  set result ""
  set last 0
  foreach check $checks first $unity second $derated {
    lassign $check name clock type rise fall start end
    lassign $first rise_unity fall_unity
    lassign $second rise_derated fall_derated
    set agreed 1
    foreach written [list $rise $fall] measured [list $rise_unity $fall_unity] edge {rise fall} {
      if {abs($measured - $written) > 0.5} {
        lappend kept [format "%s %s at %s: %.2f ps without derates, the writer's %.2f ps" \
          $type $edge $name $measured $written]
        set agreed 0
      }
    }
    if {$agreed} {
      set new_rise [expr {max($rise, $rise_derated)}]
      set new_fall [expr {max($fall, $fall_derated)}]
    } else {
      set new_rise $rise
      set new_fall $fall
    }
    foreach old [list $rise $fall] new [list $new_rise $new_fall] {
      if {$new - $old > $worst} {
        set worst [expr {$new - $old}]
        set worst_pin "$type at $name"
      }
    }
    set block [string range $text $start $end]
    regsub {(rise_constraint\(scalar\) \{\s*values\(")[-0-9.]+} $block "\\1[format %.5f $new_rise]" block
    regsub {(fall_constraint\(scalar\) \{\s*values\(")[-0-9.]+} $block "\\1[format %.5f $new_fall]" block
    append result [string range $text $last [expr {$start - 1}]] $block
    set last [expr {$end + 1}]
  }
  # A check under a timing exception, such as the reset pins' maximum delay at
  # the top, is measured otherwise than the writer does it; it keeps the
  # writer's figure and is named.
  foreach line $kept {
    puts "timing view: kept the writer's figure for $line"
  }
  if {[llength $kept] > 0.05 * [llength $checks]} {
    error "timing view: [llength $kept] of [llength $checks] checks disagree with the writer's without derates"
  }
  append result [string range $text $last end]
  set channel [open $path w]
  puts -nonewline $channel $result
  close $channel
  file delete $draft
  puts [format "timing view: %d checks measured under the derates, the largest raised by %.1f ps (%s)" \
    [llength $checks] $worst $worst_pin]
}

# setup and hold figures of each check, as the view writes them: hold is the
# least time after the clock edge at which the input may change, setup the
# least time ahead of the next edge
proc measure_checks {checks} {
  set figures {}
  foreach check $checks {
    lassign $check name clock type
    set port [get_ports $name]
    set period [get_property [dict get [uplevel 1 {set clock_of}] $clock] period]
    set pair {}
    foreach edge {rise fall} {
      if {$type eq "hold"} {
        set slack [get_property $port slack_min_$edge]
        set arrival [get_property [sta::get_port_pin $port] arrival_min_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $arrival]} {
          error "timing view: no hold path from $name"
        }
        lappend pair [expr {$arrival - $slack}]
      } else {
        set slack [get_property $port slack_max_$edge]
        set arrival [get_property [sta::get_port_pin $port] arrival_max_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $arrival]} {
          error "timing view: no setup path from $name"
        }
        lappend pair [expr {$period - $slack - $arrival}]
      }
    }
    lappend figures $pair
  }
  return $figures
}
