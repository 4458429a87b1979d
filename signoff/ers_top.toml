include = ["signoff/ers_top.limits.toml", "signoff/ers_top.bench.toml"]
design = "designs/ers_top.json"

# the stop's views and GDS; -D stop=FOLDER names a copy that the top was built against
[vars]
stop = "build/ers_stop"

[files]
synth = "build/ers_top/1_synth.v"
odb = "build/ers_top/6_final.odb"
gds = "build/ers_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ers_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_stop*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after placement; the RTL declares the ports, ties scan_out and the stops' scan inputs low, and the stops' scan inputs are read only while scan_en is high"

# one lockup latch ahead of each stop on each ring chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the ring clock is low, which launch each stop's scan input half a cycle late for the stop's deeper clock tree"

# the bridge stamps src and tid of every flit from the mesh
[[allow]]
what = "unread_input"
names = ["mesh_in_flit[144]", "mesh_in_flit[145]", "mesh_in_flit[146]", "mesh_in_flit[147]", "mesh_in_flit[148]",
  "mesh_in_flit[149]", "mesh_in_flit[150]", "mesh_in_flit[151]", "mesh_in_flit[152]"]
reason = "the bridge writes 8 into src and zero into tid of every flit from the mesh, so the mesh's bits [152:144] are not read (Eremurus-RS interface, Mesh link)"

# both reset pins are asynchronous to their clocks and enter a two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own domain"

# the stop tile, hardened once and placed eight times
[[macro]]
name = "ers_stop"
lef = "$stop/ers_stop.lef"
gds = "$stop/6_final.gds"
lib = { slow = "$stop/ers_stop_SS.lib", typical = "$stop/ers_stop_TT.lib", fast = "$stop/ers_stop_FF.lib" }

# drivers and loads of the locked interfaces, as the constraints give them
[[timing.port]]
name = ["cl*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["mesh_*", "fbus_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# the project's own budgets, derived in the specification (Timing budgets)
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.416]
load_ff = 4

[[timing.port]]
name = ["ring_rst_n", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_clk", "fabric_clk"]
driver = "BUFx4_ASAP7_75t_R"

# shift: every port at 3 ns of the 10 ns scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Bumps on the 50 um checkerboard over the block, VDD and VSS alternating, as
# five points along each bump's own M9 strap under its pad; written by
# flow/top/pdn.tcl into power_sources.toml and copied here.
[power]
sources.VDD = [["M9", 9.173, 11.880], ["M9", 9.173, 14.880], ["M9", 9.173, 17.880], ["M9", 9.173, 20.880], ["M9", 9.173, 23.880], ["M9", 9.173, 111.880], ["M9", 9.173, 114.880], ["M9", 9.173, 117.880], ["M9", 9.173, 120.880], ["M9", 9.173, 123.880], ["M9", 59.173, 61.880], ["M9", 59.173, 64.880], ["M9", 59.173, 67.880], ["M9", 59.173, 70.880], ["M9", 59.173, 73.880], ["M9", 59.173, 161.880], ["M9", 59.173, 164.880], ["M9", 59.173, 167.880], ["M9", 59.173, 170.880], ["M9", 59.173, 173.880], ["M9", 109.173, 11.880], ["M9", 109.173, 14.880], ["M9", 109.173, 17.880], ["M9", 109.173, 20.880], ["M9", 109.173, 23.880], ["M9", 109.173, 111.880], ["M9", 109.173, 114.880], ["M9", 109.173, 117.880], ["M9", 109.173, 120.880], ["M9", 109.173, 123.880], ["M9", 159.173, 61.880], ["M9", 159.173, 64.880], ["M9", 159.173, 67.880], ["M9", 159.173, 70.880], ["M9", 159.173, 73.880], ["M9", 159.173, 161.880], ["M9", 159.173, 164.880], ["M9", 159.173, 167.880], ["M9", 159.173, 170.880], ["M9", 159.173, 173.880], ["M9", 209.173, 11.880], ["M9", 209.173, 14.880], ["M9", 209.173, 17.880], ["M9", 209.173, 20.880], ["M9", 209.173, 23.880], ["M9", 209.173, 111.880], ["M9", 209.173, 114.880], ["M9", 209.173, 117.880], ["M9", 209.173, 120.880], ["M9", 209.173, 123.880], ["M9", 259.173, 61.880], ["M9", 259.173, 64.880], ["M9", 259.173, 67.880], ["M9", 259.173, 70.880], ["M9", 259.173, 73.880], ["M9", 259.173, 161.880], ["M9", 259.173, 164.880], ["M9", 259.173, 167.880], ["M9", 259.173, 170.880], ["M9", 259.173, 173.880], ["M9", 309.173, 11.880], ["M9", 309.173, 14.880], ["M9", 309.173, 17.880], ["M9", 309.173, 20.880], ["M9", 309.173, 23.880], ["M9", 309.173, 111.880], ["M9", 309.173, 114.880], ["M9", 309.173, 117.880], ["M9", 309.173, 120.880], ["M9", 309.173, 123.880], ["M9", 359.173, 61.880], ["M9", 359.173, 64.880], ["M9", 359.173, 67.880], ["M9", 359.173, 70.880], ["M9", 359.173, 73.880], ["M9", 359.173, 161.880], ["M9", 359.173, 164.880], ["M9", 359.173, 167.880], ["M9", 359.173, 170.880], ["M9", 359.173, 173.880], ["M9", 409.173, 11.880], ["M9", 409.173, 14.880], ["M9", 409.173, 17.880], ["M9", 409.173, 20.880], ["M9", 409.173, 23.880], ["M9", 409.173, 111.880], ["M9", 409.173, 114.880], ["M9", 409.173, 117.880], ["M9", 409.173, 120.880], ["M9", 409.173, 123.880], ["M9", 459.173, 61.880], ["M9", 459.173, 64.880], ["M9", 459.173, 67.880], ["M9", 459.173, 70.880], ["M9", 459.173, 73.880], ["M9", 459.173, 161.880], ["M9", 459.173, 164.880], ["M9", 459.173, 167.880], ["M9", 459.173, 170.880], ["M9", 459.173, 173.880], ["M9", 509.173, 11.880], ["M9", 509.173, 14.880], ["M9", 509.173, 17.880], ["M9", 509.173, 20.880], ["M9", 509.173, 23.880], ["M9", 509.173, 111.880], ["M9", 509.173, 114.880], ["M9", 509.173, 117.880], ["M9", 509.173, 120.880], ["M9", 509.173, 123.880], ["M9", 559.173, 61.880], ["M9", 559.173, 64.880], ["M9", 559.173, 67.880], ["M9", 559.173, 70.880], ["M9", 559.173, 73.880], ["M9", 559.173, 161.880], ["M9", 559.173, 164.880], ["M9", 559.173, 167.880], ["M9", 559.173, 170.880], ["M9", 559.173, 173.880]]
sources.VSS = [["M9", 13.173, 61.880], ["M9", 13.173, 64.880], ["M9", 13.173, 67.880], ["M9", 13.173, 70.880], ["M9", 13.173, 73.880], ["M9", 13.173, 161.880], ["M9", 13.173, 164.880], ["M9", 13.173, 167.880], ["M9", 13.173, 170.880], ["M9", 13.173, 173.880], ["M9", 63.173, 11.880], ["M9", 63.173, 14.880], ["M9", 63.173, 17.880], ["M9", 63.173, 20.880], ["M9", 63.173, 23.880], ["M9", 63.173, 111.880], ["M9", 63.173, 114.880], ["M9", 63.173, 117.880], ["M9", 63.173, 120.880], ["M9", 63.173, 123.880], ["M9", 113.173, 61.880], ["M9", 113.173, 64.880], ["M9", 113.173, 67.880], ["M9", 113.173, 70.880], ["M9", 113.173, 73.880], ["M9", 113.173, 161.880], ["M9", 113.173, 164.880], ["M9", 113.173, 167.880], ["M9", 113.173, 170.880], ["M9", 113.173, 173.880], ["M9", 163.173, 11.880], ["M9", 163.173, 14.880], ["M9", 163.173, 17.880], ["M9", 163.173, 20.880], ["M9", 163.173, 23.880], ["M9", 163.173, 111.880], ["M9", 163.173, 114.880], ["M9", 163.173, 117.880], ["M9", 163.173, 120.880], ["M9", 163.173, 123.880], ["M9", 213.173, 61.880], ["M9", 213.173, 64.880], ["M9", 213.173, 67.880], ["M9", 213.173, 70.880], ["M9", 213.173, 73.880], ["M9", 213.173, 161.880], ["M9", 213.173, 164.880], ["M9", 213.173, 167.880], ["M9", 213.173, 170.880], ["M9", 213.173, 173.880], ["M9", 263.173, 11.880], ["M9", 263.173, 14.880], ["M9", 263.173, 17.880], ["M9", 263.173, 20.880], ["M9", 263.173, 23.880], ["M9", 263.173, 111.880], ["M9", 263.173, 114.880], ["M9", 263.173, 117.880], ["M9", 263.173, 120.880], ["M9", 263.173, 123.880], ["M9", 313.173, 61.880], ["M9", 313.173, 64.880], ["M9", 313.173, 67.880], ["M9", 313.173, 70.880], ["M9", 313.173, 73.880], ["M9", 313.173, 161.880], ["M9", 313.173, 164.880], ["M9", 313.173, 167.880], ["M9", 313.173, 170.880], ["M9", 313.173, 173.880], ["M9", 363.173, 11.880], ["M9", 363.173, 14.880], ["M9", 363.173, 17.880], ["M9", 363.173, 20.880], ["M9", 363.173, 23.880], ["M9", 363.173, 111.880], ["M9", 363.173, 114.880], ["M9", 363.173, 117.880], ["M9", 363.173, 120.880], ["M9", 363.173, 123.880], ["M9", 413.173, 61.880], ["M9", 413.173, 64.880], ["M9", 413.173, 67.880], ["M9", 413.173, 70.880], ["M9", 413.173, 73.880], ["M9", 413.173, 161.880], ["M9", 413.173, 164.880], ["M9", 413.173, 167.880], ["M9", 413.173, 170.880], ["M9", 413.173, 173.880], ["M9", 463.173, 11.880], ["M9", 463.173, 14.880], ["M9", 463.173, 17.880], ["M9", 463.173, 20.880], ["M9", 463.173, 23.880], ["M9", 463.173, 111.880], ["M9", 463.173, 114.880], ["M9", 463.173, 117.880], ["M9", 463.173, 120.880], ["M9", 463.173, 123.880], ["M9", 513.173, 61.880], ["M9", 513.173, 64.880], ["M9", 513.173, 67.880], ["M9", 513.173, 70.880], ["M9", 513.173, 73.880], ["M9", 513.173, 161.880], ["M9", 513.173, 164.880], ["M9", 513.173, 167.880], ["M9", 513.173, 170.880], ["M9", 513.173, 173.880], ["M9", 563.173, 11.880], ["M9", 563.173, 14.880], ["M9", 563.173, 17.880], ["M9", 563.173, 20.880], ["M9", 563.173, 23.880], ["M9", 563.173, 111.880], ["M9", 563.173, 114.880], ["M9", 563.173, 117.880], ["M9", 563.173, 120.880], ["M9", 563.173, 123.880]]
