# Extraction with the GDS fill
source $::env(FLOW_DIR)/common/platform.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set fill_boxes [env_or FILL_BOXES ""]
puts "fill_extract: [$block getName] from $::env(IN_DB)"

# Add the fill as wires of the ground net
# OpenRCX sees no floating metal, so each fill box is tied to ground. A floating fill
# square only couples a wire to its neighbours in series, so this bounds the added
# capacitance from above.
if {$fill_boxes ne ""} {
    set net [$block findNet [env_or FILL_NET VSS]]
    if {$net eq "NULL"} {
        puts "fill_extract: ERROR: no net [env_or FILL_NET VSS]"
        exit 1
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set handle [open $fill_boxes]
    set count 0
    while {[gets $handle line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL"} {
                puts "fill_extract: ERROR: no layer $name in the technology"
                exit 1
            }
        }
        odb::dbSBox_create $swire $layers($name) $x1 $y1 $x2 $y2 STRIPE
        incr count
    }
    close $handle
    if {$count == 0} {
        puts "fill_extract: ERROR: no fill boxes in $fill_boxes"
        exit 1
    }
    puts "fill_extract: $count fill boxes from $fill_boxes added to [$net getName]"
} else {
    puts "fill_extract: no fill"
}

# Extract with the platform's rules, as the final stage does
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
puts "fill_extract: wrote $::env(OUT_SPEF), extraction took [expr {[clock seconds] - $start}] s"
