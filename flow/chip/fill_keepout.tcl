# Chip wiring kept clear of metal fill

source flow/chip/setup.tcl
source $::env(FLOW_DIR)/common/fill_keepout.tcl

load_chip_stage $::env(IN_DB)
set mode [env_or MODE func]
set corner $::env(CORNERS)
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(CHIP_SHIFT_SDC) : $::env(CHIP_SDC)}]
set_propagated_clock [all_clocks]
read_corner_spef [file rootname $::env(IN_DB)].spef $corner
set threshold [env_or THRESHOLD 1.0]
tee -variable worst {report_worst_slack -max -digits 3}
puts "fill_keepout: $mode $corner, [string trim $worst] ns"
write_fill_keepout $::env(OUT) $threshold flow/chip/fill_keepout.tcl "$::env(IN_DB), $mode $corner"
