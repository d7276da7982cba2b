# Chip clock tree

source flow/chip/setup.tcl
source /opt/signoff/sdc.tcl

load_chip_stage $build/4_place.odb
read_constraints $::env(CHIP_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the tree's buffers from the approved list
set handle [open $::env(APPROVED)]
set buffers [lsearch -all -inline -regexp [split [read $handle] "\n"] {^sg13g2_buf_[0-9]+$}]
close $handle
puts "clock tree: buffers $buffers"

# Read the tile's insertion delay from its Liberty
# The mean of the rising clock-tree paths stands for the arrival at its registers.
proc tile_insertion {lib} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $type;" $text]
        if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $text -> value]} {
            stop "no $type in $lib"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set tile_lib [lsearch -inline [string map {CORNER slow} $::env(EXTRA_LIBS)] *xcor_tile*]
set tile_insertion [tile_insertion $tile_lib]
puts [format "clock tree: tile insertion delay %.3f ns at the slow corner" $tile_insertion]

# Set the macro clock pins aside
# The tree builder gives a block pin one arrival whatever lies behind it, which left the
# tiles' registers 0.6 ns late, so these pins are hung on the built tree instead. The SRAMs
# sample about 0.7 ns after their clock at the slow corner, so they are clocked 0.6 ns early.
set sram_lead 0.6
set set_aside {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "xcor_tile"} {
        set pins [list [$inst findITerm clk]]
        set lead $tile_insertion
    } elseif {[string match RM_IHPSG13_* $master]} {
        set pins [list [$inst findITerm A_CLK] [$inst findITerm B_CLK]]
        set lead $sram_lead
    } else {
        continue
    }
    foreach pin $pins {
        $pin disconnect
    }
    lappend set_aside [list $inst $pins $lead]
}
puts "clock tree: [llength $set_aside] macros set aside"

# Build the tree
# Liberty's fanout limit of 8 binds the clock too, so leaf clusters hold at most 8 sinks
# and the trunk gets a buffer every 100 um.
clock_tree_synthesis -buf_list $buffers -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 400 -repair_clock_nets
detailed_placement

# Time the tree at the slow corner
set ::clock_tree_built 1
read_constraints $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find a pin's clock arrival
# The rise arrival is taken midway between early and late.
proc pin_arrival {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[lindex [get_pins $name] 0] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrivals clk_core]} {
        return ""
    }
    return [sta::time_sta_ui [lindex [dict get $arrivals clk_core] 1]]
}

# Find a net's driver
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Collect a root's buffered nets
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

# Find a clock gate's registers
proc gate_registers {gate} {
    set registers {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isClocked] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
                lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}

# Measure clock gate insertion delays
# A gate whose registers lie more than 0.15 ns after the others' mean is hung again like
# the macros, and the mean of the rest becomes the target.
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set gate_arrival [pin_arrival [$inst getName]/CLK]
    set registers [lsearch -all -inline -not [lmap register [gate_registers $inst] {
        expr {[dict exists $arrivals $register] ? $register : ""}}] {}]
    if {$gate_arrival eq "" || ![llength $registers]} continue
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [dict get $arrivals $register]}]
        dict set gated $register [$inst getName]
    }
    lappend gates [list $inst $gate_arrival $registers [expr {$total / [llength $registers]}]]
}
set mean [mean_clock_arrival clk_core]
foreach pass {1 2} {
    set total 0.0
    set count 0
    set moved {}
    foreach gate $gates {
        lassign $gate inst gate_arrival registers registers_mean
        if {$registers_mean - $mean >= 0.15} {
            lappend moved $gate
        }
    }
    set moved_names [lmap gate $moved {[lindex $gate 0] getName}]
    dict for {register arrival} $arrivals {
        if {[dict exists $gated $register] && [dict get $gated $register] in $moved_names} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    set mean [expr {$total / $count}]
}
puts [format "clock tree: mean register arrival %.3f ns without the gates that are moved" $mean]
foreach gate $moved {
    lassign $gate inst gate_arrival registers registers_mean
    set insertion [expr {$registers_mean - $gate_arrival}]
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    lappend set_aside [list $inst [list $clock_pin] $insertion]
    puts [format "clock tree: gate [$inst getName], %d registers at %.3f ns, insertion %.3f ns" \
        [llength $registers] $registers_mean $insertion]
}

# Rank tree nets for a tap
# A tap buffer beside the net's driver adds one load within the fanout limit of 8. Its
# arrival is estimated from the driver and the wire length, which only orders the trials.
proc rank_nets {nets pins target} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set ranked {}
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] > 8} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > 1000} continue
        set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$arrival eq ""} continue
        set estimate [expr {$arrival + 0.15 + 2e-4 * $distance + 2e-7 * $distance * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net $distance]
    }
    return [lsort -real -index 0 $ranked]
}

# Add a tap buffer
# Its output net is named apart from the buffer, since Verilog readers reject both alike.
proc move_tap {tap net} {
    [$tap findITerm A] connect $net
    lassign [[net_driver $net] getAvgXY] found x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
}

# Hang the set-aside pins on taps
# Each round moves every unsettled tap to its next net and times the tree once. A tap
# keeps its best net and is settled within 40 ps of its target.
set nets [tree_nets [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set trials {}
set index 0
foreach entry $set_aside {
    lassign $entry inst pins lead
    set target [expr {$mean - $lead}]
    set tap [odb::dbInst_create $block $tap_master clock_tap_$index]
    set tap_net [odb::dbNet_create $block clock_tap_${index}_out]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    foreach pin $pins {
        $pin connect $tap_net
    }
    incr index
    lappend trials [list $inst $tap $target [lrange [rank_nets $nets $pins $target] 0 5] {}]
}
for {set round 0} {$round < 6} {incr round} {
    set open 0
    foreach trial $trials {
        lassign $trial inst tap target ranked best
        if {[llength $best] && [lindex $best 0] < 0.04} continue
        if {$round >= [llength $ranked]} continue
        set net [lindex $ranked $round 1]
        if {[llength [$net getITerms]] > 8} continue
        move_tap $tap $net
        incr open
    }
    if {!$open} break
    estimate_parasitics -placement
    set next {}
    foreach trial $trials {
        lassign $trial inst tap target ranked best
        set net [[$tap findITerm A] getNet]
        if {$net ne "NULL"} {
            set pin [lindex [lsearch -all -inline -not [[[$tap findITerm X] getNet] getITerms] [$tap findITerm X]] 0]
            set arrival [pin_arrival "[$inst getName]/[[$pin getMTerm] getName]"]
            set miss [expr {abs($arrival - $target)}]
            puts [format "clock tree: try [$inst getName] from [$net getName], %.3f ns for %.3f" $arrival $target]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $net $arrival]
            }
            if {$miss >= 0.04 || [lindex $best 1] ne $net} {
                [$tap findITerm A] disconnect
            }
        }
        lappend next [list $inst $tap $target $ranked $best]
    }
    set trials $next
}
foreach trial $trials {
    lassign $trial inst tap target ranked best
    if {![llength $best]} {
        stop "no tree net for [$inst getName] within reach"
    }
    if {[[$tap findITerm A] getNet] eq "NULL"} {
        move_tap $tap [lindex $best 1]
    }
    puts [format "clock tree: [$inst getName] from [[lindex $best 1] getName], %.3f ns for %.3f" \
        [lindex $best 2] $target]
}

# Delay the early taps
# A far macro can find no tree net late enough within reach of its pins.
set ends [lmap trial $trials {list [lindex $trial 0] [lindex $trial 1] [lindex $trial 2]}]
for {set round 0} {$round < 3} {incr round} {
    set early 0
    set next {}
    set added {}
    foreach entry $ends {
        lassign $entry inst last target
        set last_net [[$last findITerm X] getNet]
        set pin [lindex [lsearch -all -inline -not [$last_net getITerms] [$last findITerm X]] 0]
        if {[pin_arrival "[$inst getName]/[[$pin getMTerm] getName]"] > $target - 0.08} {
            lappend next $entry
            continue
        }
        set delay [odb::dbInst_create $block $tap_master [$last getName]_delay]
        set delay_net [odb::dbNet_create $block [$last getName]_delay_out]
        $delay_net setSigType CLOCK
        foreach iterm [$last_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $delay_net
            }
        }
        [$delay findITerm A] connect $last_net
        [$delay findITerm X] connect $delay_net
        lassign [$last getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        lappend next [list $inst $delay $target]
        lappend added $delay
        incr early
    }
    set ends $next
    if {!$early} break
    estimate_parasitics -placement
    foreach entry $ends {
        lassign $entry inst last target
        if {$last ni $added} continue
        set pin [lindex [lsearch -all -inline -not [[[$last findITerm X] getNet] getITerms] [$last findITerm X]] 0]
        puts [format "clock tree: [$inst getName] behind [$last getName], %.3f ns for %.3f" \
            [pin_arrival "[$inst getName]/[[$pin getMTerm] getName]"] $target]
    }
}

# Buffer registers on trunk nets
# The tree builder left registers on nets that drive its buffers, up to 500 um away with
# 241 ps of clock slew, so each gets a leaf buffer of its own.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set lifted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
            set trunk 1
        } elseif {[$iterm isClocked] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {!$trunk} continue
    foreach iterm $registers {
        set buffer [odb::dbInst_create $block $leaf_master clock_leaf_$lifted]
        set buffer_net [odb::dbNet_create $block clock_leaf_${lifted}_out]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm disconnect
        $iterm connect $buffer_net
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "clock tree: [[$iterm getInst] getName] moved from trunk net [$net getName] to clock_leaf_$lifted"
        incr lifted
    }
}
puts "clock tree: $lifted registers moved off trunk nets"

# Delay the sample and SPI clocks
# Shift mode times the three clock pins as one clock, and the clk_sample and spi_sck trees
# arrived 1.8 and 1.4 ns before clk_core's. Buffers between each pad and its tree add the
# difference, four first to measure one buffer's delay.
proc delay_root {clock count} {
    set block [ord::get_db_block]
    set pad_pin [[$block findInst u_pad_$clock] findITerm p2c]
    set root [$pad_pin getNet]
    set loads [lsearch -all -inline -not [$root getITerms] $pad_pin]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    for {set k 0} {$k < $count} {incr k} {
        set index 0
        while {[$block findInst clock_delay_${clock}_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master clock_delay_${clock}_$index]
        set net [odb::dbNet_create $block clock_delay_${clock}_${index}_out]
        $net setSigType CLOCK
        foreach iterm [lsearch -all -inline -not [$root getITerms] $pad_pin] {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk_core]
foreach clock {clk_sample spi_sck} {
    set start [mean_clock_arrival $clock]
    set per 0.0
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        set mean [mean_clock_arrival $clock]
        set deficit [expr {$core_mean - $mean}]
        puts [format "clock tree: $clock mean %.3f ns against clk_core's %.3f after %d buffers" $mean $core_mean $added]
        if {$added} {
            set per [expr {($mean - $start) / $added}]
        }
        if {$added && $deficit < 0.6 * $per} break
        set count [expr {$added ? max(1, int(floor($deficit / $per + 0.4))) : 4}]
        delay_root $clock $count
        incr added $count
        estimate_parasitics -placement
    }
}

# Legalize the tree's buffers
detailed_placement
check_placement -verbose

# Report the tree at the slow corner
estimate_parasitics -placement
foreach clock {clk_core clk_sample spi_sck} {
    puts [format "clock tree: $clock mean register arrival %.3f ns" [mean_clock_arrival $clock]]
}
report_clock_skew -digits 3 > $::env(REPORTS)/6_cts_skew.rpt
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
puts "clock tree: $clock_buffers buffers"
report_band_utilization $::env(REPORTS)/6_cts_band.txt

write_db $build/6_cts.odb
count_removed $build/6_cts.odb cts
