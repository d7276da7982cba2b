# Correlator chip, ECO 1: constant row select on the routed chip
include = ["signoff/xcor_chip_eco1.limits.toml", "signoff/xcor_chip_settings.toml"]
design = "designs/xcor_chip_eco1.json"

[files]
synth = "build/xcor_chip_eco1/1_synth.v"
odb = "build/xcor_chip_eco1/6_final.odb"
gds = "build/xcor_chip_eco1/6_final.gds"

# The routed chip of release 1.1's RTL is the start. The new cells take free sites alone, so no release
# cell moves. Fill is not compared, and the fill under the new cells is removed.
[frozen]
start = "build/xcor_chip/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_40119_", "_40120_", "_40121_", "_40122_", "_40123_", "_40124_", "_40125_", "place11449"]
reason = "the old next-state logic of read_data[6], removed once the new cone drives the register"

# The ECO's own targets, from the edit (specification, section Functional ECO 1)
# The edit adds 813 cells: 193 flops, 269 cone cells, 64 row muxes and 64 ORs, 25 clock leaf
# copies, 14 fanout buffers on release trees, 20 buffers on its own nets over the fanout
# limit, 36 scan link and 81 row select link buffers, 37 buffers of the new resets' own tree
# and 7 on its links, and 3 drive buffers in the read cone. The repair and antenna stages
# may add up to 49 buffers and diodes.
[[goal]]
figure = "cells_added"
max = 862

# the 8 cells of read_data[6]'s old next-state logic
[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

# The edit touches 1,090 nets, new ones included. The router also lays again a release net
# whose Metal2 wire passes over a new cell's pin, since the pin is reached by a via to
# Metal2: 642 such nets after placement (reports/3_place_crossing.txt, flow/eco1/crossing.py).
# The repair and antenna stages may add a few tens more.
[[goal]]
figure = "nets_rerouted"
max = 1790
