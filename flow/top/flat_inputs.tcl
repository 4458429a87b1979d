# extracted wires and a netlist of one stage, for flat sessions in sta
source $::env(FLOW_DIR)/top/extract.tcl

set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_masters [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(RESULTS)/$::env(STAGE).v
