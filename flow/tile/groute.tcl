# Tile global route
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/tile/settings.tcl

load_stage $::env(IN_DB)
set ::TIMING_MODE flow
set ::clock_tree_built 1
read_constraints $::env(SDC)

# add a diode at each input pin
# The chip sees the tile through an abstract without antenna data, so its wires to the
# pins can break the rule in the GDS while its own check passes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core_llx [[$block getCoreArea] xMin]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set pin_box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master pin_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]]
  [$diode findITerm A] connect [$bterm getNet]
  $diode setLocation $core_llx [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "antenna: $diodes diodes beside the input pins"
global_connect
detailed_placement
check_placement -verbose

# set the routing layers
# Heavier adjustments on Metal2 and Metal3 leave room for pin access and halved
# detailed routing time.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# route, keeping the overflow for the report
tee -variable messages {global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/7_groute_congestion.rpt}
set handle [open $::env(REPORTS)/7_groute.txt w]
puts $handle $messages
close $handle
if {![regexp -line {^Total\s.*$} $messages total]} { error "global route printed no usage table" }
set overflow [lindex $total end]
puts "global route: total overflow $overflow"

# repair antennas at half the limit
# Detailed routing lengthened a Metal3 run from under 160 to 256 of the 200 allowed.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_antennas -report_file $::env(REPORTS)/7_groute_antennas.rpt
check_placement -verbose

# report timing on routed estimates
estimate_parasitics -global_routing
report_setup $::env(REPORTS)/7_groute_setup.rpt
report_worst_slack -min -digits 3
report_utilization $::env(REPORTS)/7_groute_utilization.txt

write_db $::env(OUT_DB)

# draw the placed tile shaded by routing use
set stem [file rootname $::env(OUT_DB)]
write_guides $stem.guide
write_def $stem.def
exec python3 $::env(FLOW_DIR)/common/layout_image.py --def $stem.def --guides $stem.guide \
  --lef $::platform_dir/lef/sg13g2_tech.lef $::platform_dir/lef/sg13g2_stdcell.lef \
        {*}[lmap macro [env_or MACROS ""] {string cat $::sram_dir/lef/$macro.lef}] \
  --title "$::env(DESIGN) [file tail $::env(OUT_DB)]: overflow $overflow, shaded at 50, 70 and 90% of tracks" \
  --out $::env(REPORTS)/7_groute_congestion.png >@ stdout 2>@ stderr
