# ers_stop: one ring stop, hardened and placed eight times in ers_top

kind = "block"
kit = "asap7"

# twice the 28,000-cell estimate of the stop
cells = 56000

# 3% per rail at 1.25 times the virus power is 2.4% at the simulated power;
# the stop's grid takes 0.5% of it and the top's grid 1.9%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 5,108 um2 of scan-ready cells at 52% utilization and
# 1.5:1 gives 121.284 by 81.000 um
[[goal]]
figure = "die_area_um2"
max = 9825
