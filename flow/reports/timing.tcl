source $::env(FLOW_DIR)/reports/open.tcl

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
open_final $corner
set annotation [check_annotation]

set report [open $::env(OUTPUT) w]
puts $report "timing of $::env(DESIGN) at $corner in $mode"
puts $report "database $::env(SOURCE)/6_final.odb, parasitics 6_final.spef, constraints $::env(SDC)"
if {[info exists ::env(STOP_VIEWS)]} {
  puts $report "stops timed by $::env(STOP_VIEWS)/ers_stop_$corner.lib"
}
puts $report "clocks: [join [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}] {, }], propagated"
puts $report "parasitics: $annotation"
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  puts $report "port delays of $clock count from $label"
}

# findings of check_setup, with the first ten objects of each
sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
if {$findings eq ""} {
  puts $report "check_setup: clean"
}
set listed 0
foreach line [split $findings \n] {
  if {[string match Warning* $line]} {
    puts $report "check_setup: $line"
    set listed 0
  } elseif {[incr listed] <= 10} {
    puts $report $line
  } elseif {$listed == 11} {
    puts $report "  ..."
  }
}
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] && [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
  puts $report "note: the kit's ICG arcs carry when (ENA) + (!ENA * SE), so no clock passes a gate whose SE is\
    held at 1, and the registers behind the gates are untimed here; the flat timing reports time them"
}

# path groups
# Registers include the stops at the top, by the clock-to-output and setup
# arcs of their views. Clock gate enables take the paths that end at an ICG,
# and recovery and removal stay in the timer's own asynchronous group.
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set gate_enables {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "CLK"} {
    lappend gate_enables $pin
  }
}
set groups {
  reg2reg {register to register} registers register_inputs
  in2reg {input to register} inputs register_inputs
  reg2out {register to output} registers outputs
  in2out {input to output} inputs outputs
  gating {clock gate enables} {} gate_enables
}
set defined {}
foreach {group label from to} $groups {
  set options [list -name $group]
  if {$from ne ""} {
    if {![llength [set $from]]} continue
    lappend options -from [set $from]
  }
  if {![llength [set $to]]} continue
  group_path {*}$options -to [set $to]
  lappend defined $group
}

# worst slack, total negative slack and failing endpoints of a group
proc group_figures {group side} {
  if {$group ni [sta::path_group_names]} {
    return "no path"
  }
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return "no path"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  format "%+.1f ps, %d endpoints failing, TNS %.1f ps" $worst $failing $total
}

proc paths {group side count} {
  if {$group ni [sta::path_group_names]} {
    return "No paths found."
  }
  sta::redirect_string_begin
  report_checks -path_group [list $group] -path_delay $side -group_path_count $count -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1
  string trim [sta::redirect_string_end]
}

set sections {}
set others {}
foreach group [sta::path_group_names] {
  if {$group ni $defined && $group ni {asynchronous {gated clock} unconstrained}} {
    lappend others $group
  }
}

# summary
puts $report ""
foreach {group label from to} $groups {
  if {$group ni $defined} {
    puts $report "summary $group: none ($label: the level has none of these paths)"
    continue
  }
  puts $report "summary $group: setup [group_figures $group max]; hold [group_figures $group min] ($label)"
}
set asynchronous [all_registers -async_pins]
if {[llength $asynchronous]} {
  puts $report "summary async: recovery [group_figures asynchronous max]; removal [group_figures asynchronous min]\
    ([llength $asynchronous] asynchronous register pins)"
} else {
  puts $report "summary async: none (no register has an asynchronous set or reset pin, so there is no recovery or removal check)"
}
puts $report "summary gated clock: setup [group_figures {gated clock} max]; hold [group_figures {gated clock} min]\
  (clock gating checks that the timer infers on logic gates)"
# The timer keeps paths under set_max_delay or set_min_delay in a group of
# their own, whatever group_path says.
foreach group $others {
  set label [expr {$group eq "path delay" ? "paths under set_max_delay or set_min_delay" : "paths in no group above"}]
  puts $report "summary $group: setup [group_figures $group max]; hold [group_figures $group min] ($label)"
}

# worst paths of each group
foreach {group label from to} $groups {
  foreach {side name} {max setup min hold} {
    puts $report "\n== $group $name\n"
    if {$group in $defined} {
      puts $report [paths $group $side $::env(PATHS)]
    } else {
      puts $report "None: the level has no $label paths."
    }
  }
}
foreach {side name} {max recovery min removal} {
  puts $report "\n== async $name\n"
  if {[llength $asynchronous]} {
    puts $report [paths asynchronous $side $::env(PATHS)]
  } else {
    puts $report "None: no register has an asynchronous set or reset pin."
  }
}
foreach {side name} {max setup min hold} {
  puts $report "\n== gated_clock $name\n"
  puts $report [paths {gated clock} $side $::env(PATHS)]
}
foreach group $others {
  foreach {side name} {max setup min hold} {
    puts $report "\n== $group $name\n"
    puts $report [paths $group $side 1]
  }
}
close $report
