source /opt/signoff/sdc.tcl

# mode: func and shift as signed off, flow for placement and repair
# The flow leaves scan_en free, so that one session times functional and shift paths together
# and shift paths get their hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "ers_stop.sdc: unknown mode $mode"
}

# ring clock
set period [dict get {func 943 flow 943 shift 10000} $mode]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks ring_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable held low in func and high in shift
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# Every tile input is driven by a buffer or a register output of the top, taken as BUFx4.
# Timing views leave the driver out, because the top times its own buffer into the pin.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# 10 um of channel wire (about 1.8 fF) and one buffer or register input, rounded up
set_load 3 [all_outputs]

# design rules
# A fanout limit makes placement repair build trees for the reset and scan enable, which reach every flop.
set_max_fanout 32 [current_design]

set outside [at_mean_arrival ring_clk]

# ring links
# The top's link-stage registers sit in the 10 um channel beside the tile. An input arrives after the
# stage register's clock-to-output (up to 115 ps), the top's buffer and the channel wire, about 160 ps.
# An output crosses the same wire and buffer to the stage register's setup (up to 45 ps), about 100 ps.
# 250 ps each way leaves the top about 90 ps for skew and detours and the tile 660 ps for its pin paths.
set ring_inputs [get_ports -filter "direction == input" {eb_* wb_*}]
set ring_outputs [get_ports -filter "direction == output" {eb_* wb_*}]
set_input_delay {*}$outside -max 250 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 250 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# cluster port
# the cluster's 380 ps, the top's port buffer (about 25 ps) and up to 6 um of strip wire, rounded up
set cluster_inputs [get_ports -filter "direction == input" {cl_inj_* cl_ej_*}]
set cluster_outputs [get_ports -filter "direction == output" cl_*]
# The top times a cluster input from its own mean register with no pessimism removal, so the derates
# act on the whole top tree and not only the tile's. On run top-route-22 this cost 46 ps of setup at SS
# and 34 ps of hold at FF beyond the tile's own reading, which these inputs carry on top. The reply
# inputs below keep a minimum of zero, since 35 ps more of hold at FF took their decode 23 ps past
# setup at SS in a trial tile, and the top read their hold at +10.3 ps at FF.
set_input_delay {*}$outside -max 470 $cluster_inputs
set_input_delay {*}$outside -min -35 $cluster_inputs
set_output_delay {*}$outside -max 420 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs
# The reply inputs reach only flops: the payload register and, through the decode against the entries'
# states, the table's reply hits. 600 ps leaves the top 195 ps past the cluster's 380 ps and its port
# buffer for strip wire and hold cells, and the tile 313 ps for the decode, the register's setup and
# its clock's spread about the mean.
set reply_inputs [get_ports -filter "direction == input" cl_rep_*]
set_input_delay {*}$outside -max 600 $reply_inputs
set_input_delay {*}$outside -min 0 $reply_inputs

# reset and straps
# ring_rst_n comes from the last register of the top's reset pipeline, which the top places near the tile
set_input_delay {*}$outside -max 300 [get_ports ring_rst_n]
set_input_delay {*}$outside -min 0 [get_ports ring_rst_n]
# stop_id is tied in the top and never changes, so it is given a register's clock-to-output
set_input_delay {*}$outside -max 100 [get_ports stop_id*]
set_input_delay {*}$outside -min 0 [get_ports stop_id*]

# scan
# scan_in comes from the top's lockup latch, which opens on the falling edge
set_input_delay {*}$outside -clock_fall -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 250 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# scan_en is static in both signed-off modes. The flow times it from the clock edge to keep its tree
# shallow, which is more than scan needs, since it settles over several shift cycles.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
