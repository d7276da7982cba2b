# Tile abstract views
source $::env(FLOW_DIR)/common/platform.tcl

# write the LEF abstract
if {$::env(VIEW) eq "lef"} {
  read_db $::env(IN_DB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
  exit
}

# write the Liberty for the loaded corner
# The scan enable stays free so that shift arcs exist, and the clock port gets no driving
# cell, which write_timing_model would add into every arc.
load_stage $::env(IN_DB)
set ::TIMING_MODE flow
set ::TIMING_VIEW 1

# A routed tile is timed with its tree and its SPEF at the corner's scale, a placed one on
# estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set spef [file rootname $::env(IN_DB)].spef
  if {![file exists $spef]} { error "no SPEF $spef beside the routed tile" }
  read_corner_spef $spef $::env(CORNERS)
  puts "abstract: routed tile, propagated clock, parasitics of $spef scaled by $::spef_cap_scale($::env(CORNERS))"
} else {
  read_constraints $::env(SDC)
  estimate_parasitics -placement
  puts "abstract: placed tile, ideal clock, placement estimates"
}
write_timing_model -library_name xcor_tile_$::env(CORNERS) -cell_name $::env(DESIGN) $::env(OUT_VIEW)
