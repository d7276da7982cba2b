# Chip ECO 1 procedures

set max_fanout 8
set eco_prefix eco1
# The detailed router's last search-and-repair iteration in each ECO routing round; markers
# that stand after it are mended by route_rounds. Boxes that new cells keep clear of.
# ECO1_DRT_ITERATIONS and ECO1_ROUTE_ROUNDS set them for a probe of the router. New cells
# keep ECO1_CELL_GAP free sites on each side within their free run.
set drt_iterations [env_or ECO1_DRT_ITERATIONS 30]
set mend_rounds [env_or ECO1_ROUTE_ROUNDS 3]
set cell_gap [env_or ECO1_CELL_GAP 1]
set avoid {}
# ECO1_ROUTE_SCOPE: "all" lets the router lay every net of the chip again from its guides;
# "changed" routes only the nets without wires in each detailed route (see hold_routed_nets).
set route_scope [env_or ECO1_ROUTE_SCOPE all]
if {$route_scope ni {changed all}} {
    stop "ECO1_ROUTE_SCOPE is $route_scope, not changed or all"
}

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        stop "no instance $name in the database"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record a net whose pins changed
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc connect {iterm net} {
    $iterm connect $net
    touch $net
}

proc disconnect {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        touch $net
    }
    $iterm disconnect
}

# Write and read the touched nets of the stages
proc write_touched {file} {
    set handle [open $file w]
    puts $handle [join [lsort [dict keys $::touched]] "\n"]
    close $handle
    puts "eco: [dict size $::touched] nets touched"
}

proc read_touched {file} {
    set handle [open $file]
    foreach name [split [string trim [read $handle]] "\n"] {
        dict set ::touched $name 1
    }
    close $handle
}

# Name the ECO's own cells
# They are those that the edit created and those that the later stages placed, as their
# reports list them.
proc eco_cell_names {} {
    set names [dict create]
    set handle [open $::env(REPORTS)/2_edit_targets.txt]
    foreach line [split [string trim [read $handle]] "\n"] {
        dict set names [lindex $line 0] 1
    }
    close $handle
    foreach file [glob -nocomplain $::env(REPORTS)/eco1_*.txt] {
        set handle [open $file]
        foreach {match name} [regexp -all -inline -line {^place (\S+)} [read $handle]] {
            dict set names $name 1
        }
        close $handle
    }
    return $names
}

# Count the router's markers
proc router_markers {drc_report} {
    if {![file exists $drc_report]} {
        return 0
    }
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $markers
}

# List the nets of two or more pins that have no wires
proc unrouted_nets {names} {
    set block [ord::get_db_block]
    set open {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend open $name
        }
    }
    return $open
}

# Index the free sites
# Free intervals are the row spans held by fill cells or left empty; new cells go only there.
proc index_free_sites {} {
    set block [ord::get_db_block]
    set ::free [dict create]
    set ::fill_at [dict create]
    set ::site_width 0
    foreach row [$block getRows] {
        set ::site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] x y
        dict set ::row_orient $y [$row getOrient]
        dict set ::row_span $y [list $x [expr {$x + [$row getSiteCount] * $::site_width}]]
    }
    set spans [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        dict lappend ::fill_at [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    dict for {y list} $spans {
        set runs {}
        foreach span [lsort -integer -index 0 $list] {
            lassign $span x0 x1
            if {[llength $runs] && [lindex $runs end 1] == $x0} {
                lset runs end 1 $x1
            } else {
                lappend runs [list $x0 $x1]
            }
        }
        dict set ::free $y $runs
    }
}

# Tell whether a box meets one that new cells keep clear of
proc meets_avoided {x0 y0 x1 y1} {
    foreach box $::avoid {
        lassign $box a0 b0 a1 b1
        if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
            return 1
        }
    }
    return 0
}

# Place a new cell on the nearest free sites and remove the fill under it
proc place_in_fill {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set site $::site_width
    set best ""
    set best_cost inf
    foreach reach {20000 60000 200000 800000} {
        dict for {row_y runs} $::free {
            if {abs($row_y + $height / 2 - $y) > $reach} continue
            foreach run $runs {
                lassign $run x0 x1
                set x0 [expr {$x0 + $::cell_gap * $site}]
                set x1 [expr {$x1 - $::cell_gap * $site}]
                if {$x1 - $x0 < $width} continue
                set left [expr {$x0 + int(round(double($x - $width / 2 - $x0) / $site)) * $site}]
                set left [expr {max($x0, min($x1 - $width, $left))}]
                if {[meets_avoided $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} continue
                set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row_y $left $run]
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        stop "no free sites for [$inst getName]"
    }
    lassign $best row_y left run
    set right [expr {$left + $width}]

    # Remove the fill under the cell
    set kept {}
    foreach fill [dict get $::fill_at $row_y] {
        lassign $fill f0 f1 name
        if {$f1 <= $left || $f0 >= $right} {
            lappend kept $fill
            continue
        }
        odb::dbInst_destroy [$block findInst $name]
        lappend ::fill_removed $name
    }
    dict set ::fill_at $row_y $kept

    # Split the free interval
    set runs {}
    foreach other [dict get $::free $row_y] {
        if {$other ne $run} {
            lappend runs $other
            continue
        }
        lassign $run x0 x1
        if {$left > $x0} { lappend runs [list $x0 $left] }
        if {$x1 > $right} { lappend runs [list $right $x1] }
    }
    dict set ::free $row_y $runs
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return $best_cost
}

# Place every unplaced cell at its target
proc place_new_cells {targets report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::fill_removed {}
    index_free_sites
    set handle [open $report a]
    set worst 0
    set placed 0
    foreach {name x y} $targets {
        set inst [$block findInst $name]
        set cost [place_in_fill $inst $x $y]
        set worst [expr {max($worst, $cost)}]
        lassign [$inst getLocation] left bottom
        puts $handle [format "place %-50s %-18s %9.2f %9.2f  %6.2f um from its target" $name \
            [[$inst getMaster] getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($cost) / $dbu}]]
        incr placed
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                touch [$iterm getNet]
            }
        }
    }
    foreach name $::fill_removed {
        puts $handle "fill_removed $name"
    }
    close $handle
    puts [format "eco: %d cells placed in free sites, at most %.1f um from their targets, %d fill cells removed" \
        $placed [expr {double($worst) / $dbu}] [llength $::fill_removed]]
    global_connect
}

# Read the router's markers
# Each marker is its type, its sources (net:, inst:, iterm:, bterm: and obstruction:), its box in microns and its
# layer. A marker that cannot be read stops the stage.
proc read_markers {drc_report} {
    if {![file exists $drc_report]} {
        return {}
    }
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set markers {}
    set type ""
    set srcs {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            set type [string trim $type]
            set srcs {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> found]} {
            set srcs [string trim $found]
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $srcs [list $x0 $y0 $x1 $y1] $layer]
        }
    }
    if {[llength $markers] != [router_markers $drc_report]} {
        stop "$drc_report: [router_markers $drc_report] markers, of which [llength $markers] could be read"
    }
    return $markers
}

# Hold the wires of every routed net, with ECO1_ROUTE_SCOPE=changed
# The detailed router lays every net that has guides, so that each ECO round on the chip
# routes the whole chip again (about 383k wires in track assignment, run eco1_2). A net
# without guides keeps its wires, which the router works around. Before each detailed route,
# a net that has wires loses its guides, and only the nets whose wires a stage removed are
# routed. A net with a non-default rule keeps its guides and is routed again: held, the
# wires of the clock roots read as spacing markers against the supply rails (336 in a probe).
# The route stage's 1,668 nets stalled so at about 1,200 markers after 10 iterations, while
# the whole chip routed again reached 0 after 5 (run eco1_3), so it is not the default.
proc hold_routed_nets {} {
    if {$::route_scope eq "all"} {
        puts "route: every net with guides is routed"
        return
    }
    set held 0
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || ![llength [$net getGuides]]} continue
        if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
            $net clearGuides
            incr held
        } else {
            incr routed
        }
    }
    puts "route: $held nets hold their wires, $routed nets with guides are routed"
}

# Route in detail, then mend what the router leaves, round by round
# Markers that stand after the router's iterations are mended before the next detailed route:
# an ECO cell at a marker moves to other free sites, away from every marker so far, and each
# signal net at a marker loses its wires and gets new guides. Release cells never move.
# movable names the cells that may move; rounds bounds the mending rounds.
proc route_rounds {drc_report movable report rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {$dbu}]
    set ::avoid {}
    hold_routed_nets
    detailed_route -output_drc $drc_report -droute_end_iter $::drt_iterations -verbose 1
    for {set round 1} {$round <= $rounds} {incr round} {
        set markers [read_markers $drc_report]
        puts "route: [llength $markers] router markers before mending round $round"
        if {![llength $markers]} break
        file copy -force $drc_report [file rootname $drc_report]_round$round.rpt

        # Find the ECO cells and the nets at each marker
        set move [dict create]
        set free [dict create]
        foreach marker $markers {
            lassign $marker type srcs box layer
            lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
            set x0 [expr {$x0 - $margin}]
            set y0 [expr {$y0 - $margin}]
            set x1 [expr {$x1 + $margin}]
            set y1 [expr {$y1 + $margin}]
            lappend ::avoid [list $x0 $y0 $x1 $y1]
            set found {}
            foreach token $srcs {
                if {[regexp {^net:(.+)$} $token -> name]} {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        set net [$block findNet [db_name $name]]
                    }
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                        dict set free [$net getName] $net
                        lappend found "net [$net getName]"
                    }
                } elseif {([regexp {^inst:(.+)$} $token -> name] || [regexp {^iterm:(.+)/[^/]+$} $token -> name])
                        && [dict exists $movable $name]} {
                    dict set move $name 1
                    lappend found "cell $name"
                }
            }
            foreach name [dict keys $movable] {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} continue
                set cell [$inst getBBox]
                if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                    dict set move $name 1
                    lappend found "cell $name"
                }
            }
            puts [format "route: marker %s on %s at (%s %s) sources {%s}: %s" $type $layer \
                [lindex $box 0] [lindex $box 1] $srcs [expr {[llength $found] ? [join [lsort -unique $found] ", "] : "nothing to mend"}]]
        }
        if {![dict size $move] && ![dict size $free]} {
            puts "route: no ECO cell and no signal net at the markers, so mending stops"
            break
        }

        # Move the cells, then free every net at a marker or on a moved cell
        global_route -start_incremental
        set targets {}
        foreach name [dict keys $move] {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                    dict set free [$net getName] $net
                }
            }
            lassign [inst_xy $inst] x y
            $inst setPlacementStatus NONE
            lappend targets $name $x $y
        }
        if {[llength $targets]} {
            place_new_cells $targets $report
        }
        dict for {name net} $free {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set iterms [$net getITerms]
            foreach iterm $iterms {
                $iterm disconnect
            }
            foreach iterm $iterms {
                $iterm connect $net
            }
            touch $net
        }
        puts "route: round $round moved [dict size $move] cells and freed [dict size $free] nets"
        global_route -end_incremental
        hold_routed_nets
        detailed_route -output_drc $drc_report -droute_end_iter $::drt_iterations -verbose 1
    }
}

# Free the changed nets for routing
# As the chip's eco_reroute, without its detailed route: each net whose pins changed, or
# whose cell is new, resized or moved, loses its wires, and the incremental global route ends.
proc reroute_changed {} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_instances $name]
            && [dict get $::eco_instances $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed [$net getName] $net
            }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $changed] nets rerouted"
    global_route -end_incremental
}
