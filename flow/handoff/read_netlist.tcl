yosys -import
source $::env(FLOW_DIR)/common/platform.tcl

set design $::env(DESIGN)

# port bits, cells and block instances of a module, or of the whole design,
# from stat -json
proc figures {text key} {
  set start [string first "\"$key\": \{" $text]
  if {$start < 0} {
    error "stat gave no figures for $key"
  }
  set section [string range $text $start [string first "\}" $text $start]]
  regexp {"num_port_bits":\s*(\d+)} $section -> bits
  regexp {"num_cells":\s*(\d+)} $section -> cells
  set blocks 0
  regexp {"num_submodules":\s*(\d+)} $section -> blocks
  return [list $bits $cells $blocks]
}

# The kit's Liberty gives the cells no supply ports in Yosys, which reads no
# pg_pin, so for the netlist with supplies every cell takes VDD and VSS.
foreach {form suffix} {plain .v powered .pg.v} {
  design -reset
  foreach lib [liberty_files TT $cell_vts] {
    read_liberty -lib $lib
  }
  if {$form eq "powered"} {
    setattr -mod -unset blackbox =A:blackbox
    add -inout VDD 1 *_ASAP7_75t_*
    add -inout VSS 1 *_ASAP7_75t_*
    setattr -mod -set blackbox 1 *_ASAP7_75t_*
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist$suffix
  }
  hierarchy -check -top $design

  set stat $::env(LOGS)/netlist_$form.json
  tee -q -o $stat stat -json -top $design
  set channel [open $stat]
  set text [read $channel]
  close $channel
  set line "netlist $form: $design"
  foreach module [lmap netlist $::env(NETLISTS) {file tail $netlist}] {
    lassign [figures $text "\\\\$module"] bits cells blocks
    append line ", $module with $bits port bits, $cells cells and $blocks blocks"
  }
  lassign [figures $text design] bits cells
  puts "$line, $cells cells in all, every cell type defined"
}
