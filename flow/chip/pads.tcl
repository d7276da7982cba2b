# Pad ring

set pad_width 80.0
set row_start [expr {$io_offset + $io_length}]
set row_end [expr {$die_side - $io_offset - $io_length}]

# Find the pad of a port bit
proc pad_of {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        stop "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    stop "no pad on port $port"
}

# Place pads side by side from a position along a row
proc place_run {row start ports} {
    set position $start
    foreach port $ports {
        place_pad -row $row -location $position [pad_of $port]
        set position [expr {$position + $::pad_width}]
    }
    return $position
}

# Spread supply pads evenly over a stretch of a row
proc place_spread {row start end pads} {
    set spacing [expr {($end - $start) / [llength $pads]}]
    set index 0
    foreach pad $pads {
        set position [expr {round($start + ($index + 0.5) * $spacing - $::pad_width / 2)}]
        place_pad -row $row -location $position $pad
        incr index
    }
}

# Count the supply pads from the drop budget
# Two VDD and two VSS pads per side keep the drop under 12 mV, half the 24 mV budget, at twice
# the estimated 167 mA. One IOVdd and IOVss pair per side serves at most nine switching outputs.
set supply_count {Vdd 2 Vss 2 IOVdd 1 IOVss 1}

# Collect each side's supply pads
foreach side {north east south west} {
    foreach {kind count} $supply_count {
        set supply($side,$kind) {}
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind]} {
        if {![regexp {_(north|east|south|west)(_|$)} $name -> side]} {
            stop "supply pad $name names no side"
        }
        lappend supply($side,$kind) $name
    }
}
foreach side {north east south west} {
    foreach {kind count} $supply_count {
        if {[llength $supply($side,$kind)] != $count} {
            stop "the $side side needs $count $kind pads, the netlist has [llength $supply($side,$kind)]"
        }
    }
}

# List a side's supply pads, core and I/O pairs alternating
proc side_supplies {side} {
    set pads {}
    foreach kind {Vdd Vss IOVdd IOVss Vdd Vss} {
        set names [lsort -dictionary $::supply($side,$kind)]
        lappend pads [lindex $names 0]
        set ::supply($side,$kind) [lrange $names 1 end]
    }
    return $pads
}

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place the sample pads round the south-west corner
# clk_sample takes the first south slot, so the bus stays unbroken with the clock between
# its halves.
set west {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend west "sample_in\[$bit\]"
}
set end [place_run IO_WEST $row_start $west]
place_spread IO_WEST $end $row_end [side_supplies west]

set south {clk_sample}
for {set bit 16} {$bit < 32} {incr bit} {
    lappend south "sample_in\[$bit\]"
}
set end [place_run IO_SOUTH $row_start $south]
place_spread IO_SOUTH $end $row_end [side_supplies south]

# Place the control pads from the north-west
set north {clk_core rst_n spi_sck spi_cs_n spi_mosi spi_miso test_mode scan_en}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend north "scan_in\[$bit\]"
}
set end [place_run IO_NORTH $row_start $north]
place_spread IO_NORTH $end $row_end [side_supplies north]

# Place the scan outputs beside their tiles
# The supply pairs stand level with the channels between the tiles.
set east_supplies [side_supplies east]
set index 0
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set position [expr {round($middle - $pad_width - 5)}]
    place_run IO_EAST $position [list "scan_out\[[expr {2 * $index}]\]"]
    place_run IO_EAST [expr {$position + $pad_width + 10}] [list "scan_out\[[expr {2 * $index + 1}]\]"]
    if {$index < 3} {
        set next_box [[$block findInst [lindex $tiles [expr {$index + 1}]]] getBBox]
        set gap [expr {round(([um [$box yMax]] + [um [$next_box yMin]]) / 2)}]
        place_pad -row IO_EAST -location [expr {$gap - $pad_width - 5}] [lindex $east_supplies [expr {2 * $index}]]
        place_pad -row IO_EAST -location [expr {$gap + 5}] [lindex $east_supplies [expr {2 * $index + 1}]]
    }
    incr index
}

# Close the ring
# Join the pad supplies first, so that the abutted rails join the chip's supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Put a bond pad outside every pad cell
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pads
remove_io_rows

# Check that every pad is placed
foreach name $pads {
    if {![[$block findInst $name] isPlaced]} {
        stop "pad $name is not placed"
    }
}
puts "pads: [llength $pads] placed"
