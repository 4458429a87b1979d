# ers_top: the ring with its eight stops, link stages, mesh bridge,
# configuration injector and fabric bus pipeline

kind = "block"
kit = "asap7"

# twice the 16,000-cell estimate of the top's own logic
cells = 32000

# 3% per rail at 1.25 times the virus power is 2.4% at the simulated power;
# the top's grid takes 1.9% of it and each stop's grid 0.5%
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# cluster ports, to an adjacent cluster
[[timing.port]]
name = ["cl*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# mesh bridge
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.470]

# fabric bus, on fabric_clk
[[timing.port]]
name = ["fbus_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# one flit per cycle per direction at every stop: 128 data bits a cycle
[[goal]]
figure = "bench_stop_gbps"
min = 135.6

# die at RTL freeze: eight tiles of 121.284 by 81.000 um in two rows of four,
# channels and edge regions, 572.346 by 185.76 um
[[goal]]
figure = "die_area_um2"
max = 106320
