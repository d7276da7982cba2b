# Array tile (hardened partition, placed four times)
kind = "block"
kit = "ihp-sg13g2"
cells = 33000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# both integrator banks present
[[goal]]
figure = "macro_area_um2"
min = 98976

# frozen outline: 1,802.40 x 525.42 um, 56 % utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 947020
