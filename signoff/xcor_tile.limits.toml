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

# power on the functional workload at the typical corner, from frame 0 (cycle 40) to the end
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "+test=workload"
from_ns = 300
to_ns = 54000

# release 1.1: clock gating of the array (release 1.0 drew 50.60 mW in this window)
[[goal]]
figure = "power_mw"
max = 38.0
