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
sources.VDD = [["M9", 9.611, 11.880], ["M9", 9.611, 14.880], ["M9", 9.611, 17.880], ["M9", 9.611, 20.880], ["M9", 9.611, 23.880], ["M9", 9.611, 111.880], ["M9", 9.611, 114.880], ["M9", 9.611, 117.880], ["M9", 9.611, 120.880], ["M9", 9.611, 123.880], ["M9", 59.611, 61.880], ["M9", 59.611, 64.880], ["M9", 59.611, 67.880], ["M9", 59.611, 70.880], ["M9", 59.611, 73.880], ["M9", 59.611, 161.880], ["M9", 59.611, 164.880], ["M9", 59.611, 167.880], ["M9", 59.611, 170.880], ["M9", 59.611, 173.880], ["M9", 109.611, 11.880], ["M9", 109.611, 14.880], ["M9", 109.611, 17.880], ["M9", 109.611, 20.880], ["M9", 109.611, 23.880], ["M9", 109.611, 111.880], ["M9", 109.611, 114.880], ["M9", 109.611, 117.880], ["M9", 109.611, 120.880], ["M9", 109.611, 123.880], ["M9", 159.611, 61.880], ["M9", 159.611, 64.880], ["M9", 159.611, 67.880], ["M9", 159.611, 70.880], ["M9", 159.611, 73.880], ["M9", 159.611, 161.880], ["M9", 159.611, 164.880], ["M9", 159.611, 167.880], ["M9", 159.611, 170.880], ["M9", 159.611, 173.880], ["M9", 209.611, 11.880], ["M9", 209.611, 14.880], ["M9", 209.611, 17.880], ["M9", 209.611, 20.880], ["M9", 209.611, 23.880], ["M9", 209.611, 111.880], ["M9", 209.611, 114.880], ["M9", 209.611, 117.880], ["M9", 209.611, 120.880], ["M9", 209.611, 123.880], ["M9", 259.611, 61.880], ["M9", 259.611, 64.880], ["M9", 259.611, 67.880], ["M9", 259.611, 70.880], ["M9", 259.611, 73.880], ["M9", 259.611, 161.880], ["M9", 259.611, 164.880], ["M9", 259.611, 167.880], ["M9", 259.611, 170.880], ["M9", 259.611, 173.880], ["M9", 309.611, 11.880], ["M9", 309.611, 14.880], ["M9", 309.611, 17.880], ["M9", 309.611, 20.880], ["M9", 309.611, 23.880], ["M9", 309.611, 111.880], ["M9", 309.611, 114.880], ["M9", 309.611, 117.880], ["M9", 309.611, 120.880], ["M9", 309.611, 123.880], ["M9", 359.611, 61.880], ["M9", 359.611, 64.880], ["M9", 359.611, 67.880], ["M9", 359.611, 70.880], ["M9", 359.611, 73.880], ["M9", 359.611, 161.880], ["M9", 359.611, 164.880], ["M9", 359.611, 167.880], ["M9", 359.611, 170.880], ["M9", 359.611, 173.880], ["M9", 409.611, 11.880], ["M9", 409.611, 14.880], ["M9", 409.611, 17.880], ["M9", 409.611, 20.880], ["M9", 409.611, 23.880], ["M9", 409.611, 111.880], ["M9", 409.611, 114.880], ["M9", 409.611, 117.880], ["M9", 409.611, 120.880], ["M9", 409.611, 123.880], ["M9", 459.611, 61.880], ["M9", 459.611, 64.880], ["M9", 459.611, 67.880], ["M9", 459.611, 70.880], ["M9", 459.611, 73.880], ["M9", 459.611, 161.880], ["M9", 459.611, 164.880], ["M9", 459.611, 167.880], ["M9", 459.611, 170.880], ["M9", 459.611, 173.880], ["M9", 509.611, 11.880], ["M9", 509.611, 14.880], ["M9", 509.611, 17.880], ["M9", 509.611, 20.880], ["M9", 509.611, 23.880], ["M9", 509.611, 111.880], ["M9", 509.611, 114.880], ["M9", 509.611, 117.880], ["M9", 509.611, 120.880], ["M9", 509.611, 123.880], ["M9", 559.611, 61.880], ["M9", 559.611, 64.880], ["M9", 559.611, 67.880], ["M9", 559.611, 70.880], ["M9", 559.611, 73.880], ["M9", 559.611, 161.880], ["M9", 559.611, 164.880], ["M9", 559.611, 167.880], ["M9", 559.611, 170.880], ["M9", 559.611, 173.880]]
sources.VSS = [["M9", 12.736, 61.880], ["M9", 12.736, 64.880], ["M9", 12.736, 67.880], ["M9", 12.736, 70.880], ["M9", 12.736, 73.880], ["M9", 12.736, 161.880], ["M9", 12.736, 164.880], ["M9", 12.736, 167.880], ["M9", 12.736, 170.880], ["M9", 12.736, 173.880], ["M9", 62.736, 11.880], ["M9", 62.736, 14.880], ["M9", 62.736, 17.880], ["M9", 62.736, 20.880], ["M9", 62.736, 23.880], ["M9", 62.736, 111.880], ["M9", 62.736, 114.880], ["M9", 62.736, 117.880], ["M9", 62.736, 120.880], ["M9", 62.736, 123.880], ["M9", 112.736, 61.880], ["M9", 112.736, 64.880], ["M9", 112.736, 67.880], ["M9", 112.736, 70.880], ["M9", 112.736, 73.880], ["M9", 112.736, 161.880], ["M9", 112.736, 164.880], ["M9", 112.736, 167.880], ["M9", 112.736, 170.880], ["M9", 112.736, 173.880], ["M9", 162.736, 11.880], ["M9", 162.736, 14.880], ["M9", 162.736, 17.880], ["M9", 162.736, 20.880], ["M9", 162.736, 23.880], ["M9", 162.736, 111.880], ["M9", 162.736, 114.880], ["M9", 162.736, 117.880], ["M9", 162.736, 120.880], ["M9", 162.736, 123.880], ["M9", 212.736, 61.880], ["M9", 212.736, 64.880], ["M9", 212.736, 67.880], ["M9", 212.736, 70.880], ["M9", 212.736, 73.880], ["M9", 212.736, 161.880], ["M9", 212.736, 164.880], ["M9", 212.736, 167.880], ["M9", 212.736, 170.880], ["M9", 212.736, 173.880], ["M9", 262.736, 11.880], ["M9", 262.736, 14.880], ["M9", 262.736, 17.880], ["M9", 262.736, 20.880], ["M9", 262.736, 23.880], ["M9", 262.736, 111.880], ["M9", 262.736, 114.880], ["M9", 262.736, 117.880], ["M9", 262.736, 120.880], ["M9", 262.736, 123.880], ["M9", 312.736, 61.880], ["M9", 312.736, 64.880], ["M9", 312.736, 67.880], ["M9", 312.736, 70.880], ["M9", 312.736, 73.880], ["M9", 312.736, 161.880], ["M9", 312.736, 164.880], ["M9", 312.736, 167.880], ["M9", 312.736, 170.880], ["M9", 312.736, 173.880], ["M9", 362.736, 11.880], ["M9", 362.736, 14.880], ["M9", 362.736, 17.880], ["M9", 362.736, 20.880], ["M9", 362.736, 23.880], ["M9", 362.736, 111.880], ["M9", 362.736, 114.880], ["M9", 362.736, 117.880], ["M9", 362.736, 120.880], ["M9", 362.736, 123.880], ["M9", 412.736, 61.880], ["M9", 412.736, 64.880], ["M9", 412.736, 67.880], ["M9", 412.736, 70.880], ["M9", 412.736, 73.880], ["M9", 412.736, 161.880], ["M9", 412.736, 164.880], ["M9", 412.736, 167.880], ["M9", 412.736, 170.880], ["M9", 412.736, 173.880], ["M9", 462.736, 11.880], ["M9", 462.736, 14.880], ["M9", 462.736, 17.880], ["M9", 462.736, 20.880], ["M9", 462.736, 23.880], ["M9", 462.736, 111.880], ["M9", 462.736, 114.880], ["M9", 462.736, 117.880], ["M9", 462.736, 120.880], ["M9", 462.736, 123.880], ["M9", 512.736, 61.880], ["M9", 512.736, 64.880], ["M9", 512.736, 67.880], ["M9", 512.736, 70.880], ["M9", 512.736, 73.880], ["M9", 512.736, 161.880], ["M9", 512.736, 164.880], ["M9", 512.736, 167.880], ["M9", 512.736, 170.880], ["M9", 512.736, 173.880], ["M9", 562.736, 11.880], ["M9", 562.736, 14.880], ["M9", 562.736, 17.880], ["M9", 562.736, 20.880], ["M9", 562.736, 23.880], ["M9", 562.736, 111.880], ["M9", 562.736, 114.880], ["M9", 562.736, 117.880], ["M9", 562.736, 120.880], ["M9", 562.736, 123.880]]
