# Chip ECO 1: routing of the touched nets

source flow/chip/setup.tcl
source flow/eco1/common.tcl

load_chip_stage $::env(IN_DB)
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set touched [dict create]
read_touched $::env(TOUCHED)
set stage $::env(STAGE)

# Free the touched nets for incremental global routing
# The incremental router knows only the edits of its own session. Reconnecting a net's pins
# marks it, and a net that the edit created is created again, since the router ignores a
# net that it never saw created, and the detailed router skips a net without guides.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
set freed 0
set created 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    if {![llength [$net getGuides]] && ![llength [$net getBTerms]]} {
        set type [$net getSigType]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        incr created
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    incr freed
}
puts "route: $freed nets freed, $created of them created again"
global_route -end_incremental

# Route them in detail
set drc_report $::env(REPORTS)/${stage}_drc.rpt
file delete $::env(REPORTS)/${stage}.txt
route_rounds $drc_report [eco_cell_names] $::env(REPORTS)/${stage}.txt $::mend_rounds
set markers [router_markers $drc_report]
set open [unrouted_nets [dict keys $touched]]
puts "route: $markers router markers, [llength $open] touched nets without wires"
if {[llength $open]} {
    stop "nets left unrouted: [lrange $open 0 9]"
}
if {$markers} {
    write_db $::env(CHIP_BUILD)/${stage}_error.odb
    stop "routing left $markers markers"
}

# Write, then extract for the timing sessions
write_db $::env(OUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUT_DB)].spef
count_removed $::env(OUT_DB) $stage
