# Array tile: implementation settings
include = "signoff/xcor_tile.limits.toml"
design = "designs/xcor_tile.json"

[files]
synth = "build/xcor_tile/1_synth.v"
odb = "build/xcor_tile/9_final.odb"
gds = "build/xcor_tile/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/xcor_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/xcor_tile_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains are stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# Port budgets from the chip pipeline: T registers beside the tile pins,
# rd_data captured by a band register (derived in the plan)
[[timing.port]]
name = "*"
input_ns = [0.05, 1.5]
output_ns = [-0.15, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.05, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.05, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.15, 20.0]
