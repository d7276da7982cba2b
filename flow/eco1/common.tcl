# Chip ECO 1 procedures

set max_fanout 8
set eco_prefix eco1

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
                if {$x1 - $x0 < $width} continue
                set left [expr {$x0 + int(round(double($x - $width / 2 - $x0) / $site)) * $site}]
                set left [expr {max($x0, min($x1 - $width, $left))}]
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
