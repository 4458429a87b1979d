read_db $::env(SOURCE)/6_final.odb

# taps and fill carry no signal and stay out, as in the flow's own netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $::env(OUTPUT).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUTPUT).pg.v
