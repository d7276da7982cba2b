# Chip antenna rounds and routed checkpoint

source flow/common/antenna_rounds.tcl

# Repair antennas
# The route and ECO stages set stage and drc_report. A tile's input gets no diode, since
# it has its own from global routing.
lassign [antenna_rounds -rounds 4 -top_layers Metal4-TopMetal1 -stage $stage -prefix route_diode -new_batch 1 \
    -diode_at center -skip_master xcor_tile -room_from 3 -verbose 1 -drc_report $drc_report] markers antennas

# Stop on router markers or antenna violations
puts "route: $markers router markers, $antennas antenna violations"
check_placement -verbose
if {$markers || $antennas} {
    write_db $build/${stage}_error.odb
    stop "routing left $markers markers and $antennas antenna violations"
}

# Write the database, then extract once for the timing sessions of each corner
# Extraction drops the router's patches from the session's wires, so it comes last.
write_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
count_removed $build/$stage.odb $stage
