# Chip final views

source flow/chip/setup.tcl

load_chip_stage $build/10_fill.odb
set block [ord::get_db_block]

# Check that every supply pin is on a net
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    stop "unconnected supply pins: [lrange $unconnected 0 9]"
}

# Rename nets named like instances
# Verilog readers reject a net and an instance of one name.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their instances"

# Write before extraction
# Extraction drops the router's patches.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
    }
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [lsort -unique $fillers] $build/6_final.v

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
report_band_utilization $::env(REPORTS)/6_final_band.txt
count_removed $build/6_final.odb final
