# Tile wiring kept clear of the chip's metal fill
# The chip fills over the tiles as well. The tile's paths are selected by their slack against
# the tile's own constraints, at the corner's scale of the final SPEF, so that fill over the
# tile leaves its budgets as routed; the keep-out file is in the tile's coordinates.

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/fill_keepout.tcl

load_stage $::env(IN_DB)
set corner $::env(CORNERS)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_corner_spef [file rootname $::env(IN_DB)].spef $corner
set threshold [env_or THRESHOLD 1.0]
tee -variable worst {report_worst_slack -max -digits 3}
puts "fill_keepout: xcor_tile $corner, [string trim $worst] ns"
write_fill_keepout $::env(OUT) $threshold flow/tile/fill_keepout.tcl "$::env(IN_DB), xcor_tile $corner"
