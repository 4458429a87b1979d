set_units -time ps -capacitance fF

# clocks
# The tester drives every clock port with the 100 MHz scan clock.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# The fabric chain is separate from the ring chains and no path joins the two
# clocks, so no clock groups are set, as in the functional mode.

# scan shift: enable on at the scan flops, reset synchronizers bypassed
# The enable is held at the scan flops' SE pins and not at its port. The
# kit's clock gates pass the clock when ENA + !ENA * SE, and OpenSTA passes
# none through a gate whose SE pin is held at 1, so a port held at 1 would
# leave the gated registers untimed and out of the mean arrival that the
# port delays below count from (Rebuilds of the top, The shift
# port reference). The port stays a timed input, like every other port of
# this mode, into the clock gates' SE pins.
set scan_enable_pins [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
if {[llength $scan_enable_pins]} {
  set_case_analysis 1 $scan_enable_pins
} else {
  # before scan insertion
  set_case_analysis 1 [get_ports scan_en]
}
set_case_analysis 1 [get_ports test_mode]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads, as in the functional mode
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_clk fabric_clk}]
set_load 4 [get_ports -filter "direction == output" cl*]
set_load 6 [get_ports -filter "direction == output" mesh_*]
set_load 6 [get_ports -filter "direction == output" cfg_*]
set_load 6 [get_ports fbus_out*]
set_load 4 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set ring [at_mean_arrival ring_clk]
set fabric [at_mean_arrival fabric_clk]

# ports
# The tester reaches every port through its pads and board, so 3 ns of the
# 10 ns period is left outside in each direction. Resets are synchronous here,
# since test_mode bypasses the synchronizers.
set ring_inputs [get_ports -filter "direction == input" {cl* mesh_* cfg_* ring_rst_n scan_en}]
set ring_outputs [get_ports -filter "direction == output" {cl* mesh_* cfg_*}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

set fabric_inputs [get_ports {fbus_in* fabric_rst_n}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 [get_ports fbus_out*]
set_output_delay {*}$fabric -min 0 [get_ports fbus_out*]

# scan chains 0 to 7 on the ring clock, chain 8 on the fabric clock
set ring_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set ring_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 3000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 3000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
