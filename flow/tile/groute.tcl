# Tile global route
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)
read_constraints $::env(SDC)

# Metal1 stays for pin access. Heavier adjustments on Metal2 and Metal3
# leave room for pin access and halved detailed routing time on this kit.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# route, keeping the overflow for the report
tee -variable messages {global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/6_groute_congestion.rpt}
set handle [open $::env(REPORTS)/6_groute.txt w]
puts $handle $messages
close $handle
if {![regexp -line {^Total\s.*$} $messages total]} { error "global route printed no usage table" }
set overflow [lindex $total end]
puts "global route: total overflow $overflow"

# report timing on routed estimates
estimate_parasitics -global_routing
report_setup $::env(REPORTS)/6_groute_setup.rpt

write_db $::env(OUT_DB)

# draw the placed tile shaded by routing use
set stem [file rootname $::env(OUT_DB)]
write_guides $stem.guide
write_def $stem.def
exec python3 $::env(FLOW_DIR)/common/layout_image.py --def $stem.def --guides $stem.guide \
  --lef $::platform_dir/lef/sg13g2_tech.lef $::platform_dir/lef/sg13g2_stdcell.lef \
        {*}[lmap macro [env_or MACROS ""] {string cat $::sram_dir/lef/$macro.lef}] \
  --title "$::env(DESIGN) [file tail $::env(OUT_DB)]: overflow $overflow, shaded at 50, 70 and 90% of tracks" \
  --out $::env(REPORTS)/6_groute_congestion.png >@ stdout 2>@ stderr
