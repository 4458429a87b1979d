source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/stop/reports.tcl
source $::env(FLOW_DIR)/stop/reference.tcl

read_cell_libraries $::env(TIMING_CORNERS)
read_db $::env(RESULTS)/5_2_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

global_connect
check_supply_pins
check_constraints

set block [ord::get_db_block]

# A net named like an instance makes its SPEF nodes read as that instance's pins, and the
# scan enable tree names its buffers and branches alike, so those nets are renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"
set physical_masters {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_masters [$master getName]
  } else {
    incr placed
  }
}
puts "placed cells: $placed, with [llength [$block getInsts]] instances in all"
check_vt_mix $::env(SLVT_LIMIT_PCT)
report_design_area

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(RESULTS)/6_final.v

# timing on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $::env(RESULTS)/6_final.spef
}

report_corner_slack
report_port_slack_against_signoff [reference_offsets ring_clk]
report_clock_tree ring_clk scan_en
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scenes [lindex $::env(TIMING_CORNERS) end]
report_check_types -max_slew -max_capacitance -max_fanout -violators
