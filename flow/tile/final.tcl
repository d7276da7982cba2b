# Tile fill and final views
source $::env(FLOW_DIR)/common/platform.tcl

load_stage $::env(IN_DB)

# fill the rows without decaps
# Decap cells break Metal1 spacing (M1.b) in the kit's deck.
set handle [open $::env(APPROVED)]
set fillers [lsearch -all -inline -regexp [split [read $handle] "\n"] {^sg13g2_fill_[0-9]+$}]
close $handle
filler_placement $fillers
global_connect
check_placement -verbose

# every supply pin on a net
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} { error "unconnected supply pins: [lrange $unconnected 0 9]" }

# write before extraction
# Extraction drops the router's patches.
set stem [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells $fillers $stem.v

# extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $stem.spef
report_utilization $::env(REPORTS)/9_final_utilization.txt
