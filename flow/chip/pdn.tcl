# Chip power grid

source flow/chip/setup.tcl

load_chip_stage $build/2_scan.odb

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring fed by the supply pads, rails, TopMetal1 in the band, TopMetal2 everywhere
# The ring is 10 um a net on both top metals, which the pad count assumes.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 10.0 -spacings 2.0 -core_offsets 4.5 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 50.0 -offset 10.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tiles: TopMetal2 straps land on the tiles' TopMetal1 supply pins
define_pdn_grid -name tiles -macro -cells xcor_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply pins, tied up to the band's TopMetal1
define_pdn_grid -name srams -macro -cells $::env(MACROS) -grid_over_boundary \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# Check the grid
foreach net {VDD VSS} {
    tee -variable messages -quiet [list check_power_grid -net $net]
    puts $messages
    if {[regexp -nocase {unconnected|not connected|disconnected|floating} $messages]} {
        stop "$net grid has unconnected parts"
    }
}

# Check that every supply pin has its net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            stop "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

write_db $build/3_pdn.odb
