# Correlator chip: implementation settings
include = "signoff/xcor_chip.limits.toml"
design = "designs/xcor_chip.json"
patience = 4

[files]
synth = "build/xcor_chip/1_synth.v"
odb = "build/xcor_chip/6_final.odb"
gds = "build/xcor_chip/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/xcor_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/xcor_chip_shift.sdc"]

# Delay-unit history banks
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Integrator banks inside the tiles
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hardened tile, placed four times
[[macro]]
name = "xcor_tile"
lef = "build/xcor_tile/xcor_tile.lef"
gds = "build/xcor_tile/6_final.gds"
lib = { slow = "build/xcor_tile/xcor_tile_slow.lib", fast = "build/xcor_tile/xcor_tile_fast.lib" }

# Scan chains are stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL drives scan_out low"

# Pad cells are timed and simulated from the kit's I/O Liberty
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
