include = ["signoff/ers_stop.limits.toml", "signoff/ers_stop.bench.toml"]
design = "designs/ers_stop.json"

[vars]
build = "build/ers_stop"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ers_stop.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_stop.sdc"]

# the tile's own port budgets, derived in the specification (Timing budgets);
# every tile input is driven by a BUFx4 or a register of the top
[[timing.port]]
name = ["eb_*", "wb_*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["cl_inj_*", "cl_ej_*", "cl_rep_ready", "cl_ring_up"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# the reply inputs reach only the payload register and the table's registered reply hits
[[timing.port]]
name = ["cl_rep_valid", "cl_rep_tid*", "cl_rep_shared", "cl_rep_dirty", "cl_rep_data_valid", "cl_rep_retry", "cl_rep_data*"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_rst_n"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["stop_id*"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_en"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.250]
load_ff = 3

[[timing.port]]
name = ["ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

# src and tid of an injected flit are written by the stop
[[allow]]
what = "unread_input"
names = ["cl_inj_flit[144]", "cl_inj_flit[145]", "cl_inj_flit[146]", "cl_inj_flit[147]", "cl_inj_flit[148]",
  "cl_inj_flit[149]", "cl_inj_flit[150]", "cl_inj_flit[151]", "cl_inj_flit[152]"]
reason = "the stop writes its own ID into src and zero or a free owned ID into tid of every injected flit, so the cluster's bits [152:144] are not read (Eremurus-RS interface, Cluster port)"
