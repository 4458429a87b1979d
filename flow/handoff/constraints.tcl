source $::env(FLOW_DIR)/handoff/open.tcl

set corners $::env(CORNERS)
read_libraries $corners
read_db $::env(SOURCE)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# the mode's constraints on the routed tree, as sign-off reads them
# Port delays then refer to the register nearest the mean clock arrival at
# every corner, and write_sdc gives that register by name.
set ::clock_tree_built 1
read_constraints $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT).new

# write_sdc states no units, so the session's go first
set channel [open $::env(OUTPUT).new]
set text [read $channel]
close $channel
file delete $::env(OUTPUT).new
set units "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"

set channel [open $::env(OUTPUT) w]
puts $channel $units
puts -nonewline $channel $text
close $channel
puts "constraints: [regexp -all -line {^[a-z]} $text] commands, $units"
