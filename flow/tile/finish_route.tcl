# Tile antenna repair and routing check
source $::env(FLOW_DIR)/common/antenna_rounds.tcl

# repair antennas
# The calling stage sets drc_report.
set stage [file rootname [file tail $::env(OUT_DB)]]
lassign [antenna_rounds -rounds 3 -top_layers Metal4-Metal5 -stage $stage -prefix diode_$stage \
  -drc_report $drc_report] markers antennas

# stop on router markers, antennas or open nets
puts "antenna: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} {
  write_db [file rootname $::env(OUT_DB)]_error.odb
  error "routing left $markers markers and $antennas antenna violations"
}
check_placement -verbose
