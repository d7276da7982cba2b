# Array tile: implementation settings
include = "signoff/xcor_tile.limits.toml"
design = "designs/xcor_tile.json"

[files]
synth = "build/xcor_tile/1_synth.v"
odb = "build/xcor_tile/6_final.odb"
gds = "build/xcor_tile/6_final.gds"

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
