# Tile power grid
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)

# supply nets for cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the cell grid
# The rails reach the TopMetal1 straps through via stacks. The Metal5 straps form a grid
# of their own, because in one grid with the rails pdngen stops those stacks at Metal5.
# Each Metal5 strap is centred on a rail of its own net, half the pitch is five rows, and
# no strap lies on the core edge, where pdngen would cut it and its vias to half width.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.6 -pitch 37.8 -offset 15.12
add_pdn_stripe -grid straps -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# build the SRAM grid
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -skip_trim

# every supply pin on a net, and both nets whole
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} { error "unconnected supply pins: [lrange $unconnected 0 9]" }
foreach net {VDD VSS} {
  tee -variable messages [list check_power_grid -net $net -error_file $::env(REPORTS)/4_pdn_$net.rpt]
  if {[regexp -line {^\[(WARNING|ERROR) PSM.*$} $messages line]} { error "power grid $net: $line" }
}

write_db $::env(OUT_DB)
