# Correlator chip: implementation settings
include = ["signoff/xcor_chip.limits.toml", "signoff/xcor_chip_settings.toml"]
design = "designs/xcor_chip.json"

[files]
synth = "build/xcor_chip/1_synth.v"
odb = "build/xcor_chip/6_final.odb"
gds = "build/xcor_chip/6_final.gds"
