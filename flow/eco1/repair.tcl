# Chip ECO 1: repair of the changed paths

source flow/chip/setup.tcl
source flow/chip/eco_common.tcl
source flow/eco1/common.tcl

load_chip_stage $::env(IN_DB)
set mode $::env(MODE)
set stage $::env(STAGE)
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(CHIP_SHIFT_SDC) : $::env(CHIP_SDC)}]
set_propagated_clock [all_clocks]
add_tile_hold_margin
foreach corner {slow fast} {
    read_corner_spef [file rootname $::env(IN_DB)].spef $corner [list -corner $corner]
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set block [ord::get_db_block]
set touched [dict create]
read_touched $::env(TOUCHED)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
eco_record

# Keep the repair to the ECO's nets and cells
# Every release cell stays as it is, and only the nets that the ECO touched can take
# buffers. The ECO's own cells are those that the edit placed and the earlier repairs added.
set eco_cells [eco_cell_names]
# A release cell whose only pins on ECO nets are inputs stays open, so that a buffer can
# go ahead of its pin, and any resizing of it is undone below.
set held_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $eco_cells [$inst getName]]} continue
    set load_only 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $touched [$net getName]]} continue
        if {[$iterm isOutputSignal]} {
            set load_only 0
            break
        }
        set load_only 1
    }
    if {!$load_only} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_cells [llength $held_insts]
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "repair: $held_cells cells and [llength $held_nets] nets held, [dict size $eco_cells] cells and [dict size $touched] nets open to repair"

# Repair design rules, then setup and hold
eco_start
# No setup repair: the only endpoints under its 0.1 ns margin at the routed ECO are release
# paths from rst_n into the reset tree (+0.057 ns), whose cells stay as they are, and setup
# repair stopped the stage there (RSZ-0074, with and without rebuffering, run eco1_3), on a
# reset tree net that takes the new flops' resets. The sign-off command judges setup.
if {$mode eq "func"} {
    repair_design
}

# Hold repair only inserts buffers, and a held cell would refuse one ahead of its pin.
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0.05 -verbose

# Undo any resizing of a release cell
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] || ![dict exists $::eco_instances $name]} continue
    set master [lindex [dict get $::eco_instances $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
}
puts "repair: $restored release cells given back their size"
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Place the repair buffers and the resized ECO cells on free sites
# A resized cell leaves its old sites empty, and the fill stage fills them.
set targets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_instances $name]
        && [lindex [dict get $::eco_instances $name] 0] eq [[$inst getMaster] getName]} continue
    lassign [inst_xy $inst] x y
    $inst setPlacementStatus NONE
    lappend targets [$inst getName] $x $y
}
set report $::env(REPORTS)/$stage.txt
file delete $report
if {[llength $targets]} {
    place_new_cells $targets $report
}
check_placement -verbose

# Reroute the changed nets
set changed [llength $targets]
foreach name [dict keys $::eco_pins] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [dict get $::eco_pins $name] ne [net_pins $net]} {
        touch $net
        incr changed
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $::eco_instances [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            touch [$iterm getNet]
        }
    }
}
set drc_report $::env(REPORTS)/${stage}_drc.rpt
file delete $drc_report
if {$changed} {
    reroute_changed
    route_rounds $drc_report [dict merge $eco_cells [dict create {*}[lmap {name x y} $targets {list $name 1}]]] \
        $report $::mend_rounds
} else {
    puts "route: the repair changed nothing, so no net is routed again"
}
set markers [router_markers $drc_report]
set open [unrouted_nets [dict keys $touched]]
puts "route: $markers router markers, [llength $open] ECO nets without wires"
if {[llength $open]} {
    stop "nets left unrouted: [lrange $open 0 9]"
}
if {$markers} {
    write_db $::env(CHIP_BUILD)/${stage}_error.odb
    stop "routing left $markers markers"
}
write_touched $::env(REPORTS)/${stage}_nets.txt

# Write, then extract for the timing sessions
write_db $::env(OUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(OUT_DB)].spef
count_removed $::env(OUT_DB) $stage
