# Scan link hold check across clocks

source flow/chip/setup.tcl
source flow/common/chain_trace.tcl

set corner [env_or CORNERS slow]
if {[llength $corner] != 1} {
    stop "give one corner a session, not '$corner'"
}
set skew [env_or SCAN_LINK_SKEW 1.0]
set shift_sdc [env_or SHIFT_SDC sdc/xcor_chip_shift.sdc]
set clock_ports {clk_core clk_sample spi_sck}
set chain_count 8

# Load the database after its clock tree
# Dont-use lists do not matter to a check, so only the views are read.
puts "scan links: $::env(IN_DB) at the $corner corner, tester skew $skew ns"
if {![file exists $::env(IN_DB)]} {
    stop "no database at $::env(IN_DB)"
}
read_libs
read_pad_libs
read_db $::env(IN_DB)
set_parasitics
set block [ord::get_db_block]

# Find a net's clock port
# Returns the port and 1 for an inverted clock, or an empty list.
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::clock_ports} { return [list [$bterm getName] [expr {$inversions % 2}]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set input [$inst findITerm pad]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set input [$inst findITerm A]
            if {[string match sg13g2_inv_* $master]} { incr inversions }
        } else {
            return {}
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# Name an element's clock
# An inverted clock is named after its port with "/fall".
array set clock_of_net {}
proc element_clock {inst} {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
    } else {
        set clock_pin [$inst findITerm CLK]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { return "" }
    set net [$clock_pin getNet]
    if {![info exists ::clock_of_net([$net getId])]} {
        set source [clock_source $net]
        set name ""
        if {[llength $source]} {
            lassign $source port inverted
            set name [expr {$inverted ? "$port/fall" : $port}]
        }
        set ::clock_of_net([$net getId]) $name
    }
    return $::clock_of_net([$net getId])
}

# Trace the chains from the scan_in pads
# Each element is {name, clock, data pin, clock pin, kind}, and a tile stands for its chain.
set scan_outputs [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] scan_out*]
set chains {}
set faults {}
set unknown_clocks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] has no net"
        continue
    }
    set net [$port getNet]
    set elements {}
    set seen [dict create]
    while 1 {
        set next [scan_successors $net $scan_outputs]
        if {[llength $next] != 1} {
            lappend faults "scan_in\[$chain\] [expr {[llength $next] ? "forks" : "breaks"}] after [llength $elements] elements"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                lappend faults "scan_in\[$chain\] ends at [$object getName]"
            }
            break
        }
        set inst [$object getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
            lappend faults "scan_in\[$chain\] reaches $name twice"
            break
        }
        dict set seen $name 1
        set clock [element_clock $inst]
        if {$clock eq ""} { lappend unknown_clocks $name }
        if {$kind eq "partition"} {
            set data_pin "$name/[[$object getMTerm] getName]"
            set clock_pin "$name/clk"
            set output [$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
        } else {
            set data_pin "$name/[[$object getMTerm] getName]"
            set clock_pin "$name/CLK"
            set output [$inst findITerm Q]
        }
        lappend elements [list $name $clock $data_pin $clock_pin $kind]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend faults "scan_in\[$chain\] stops at $name"
            break
        }
        set net [$output getNet]
    }
    lappend chains $elements
}
if {[llength $unknown_clocks]} {
    lappend faults "[llength $unknown_clocks] chain elements have no clock port behind them ([join [lrange $unknown_clocks 0 2] {, }])"
}

# List the clock and edge changes
# A change of port is exposed to the tester's pin skew. A change of edge on one port is
# the step into a retiming flop, listed to show its half-period margin.
set links {}
set mixed_chains 0
set index 0
foreach elements $chains {
    set counts [dict create]
    foreach element $elements {
        if {[lindex $element 4] eq "flop"} { dict incr counts [lindex $element 1] }
    }
    set ports [lsort -unique [lmap element $elements {lindex [split [lindex $element 1] /] 0}]]
    set tiles [lmap element [lsearch -all -inline -index 4 -exact $elements partition] {lindex $element 2}]
    puts "scan links: chain $index, [llength $elements] elements, flops by clock [lsort -stride 2 $counts], then [join $tiles {, }]"
    if {[llength $ports] > 1} { incr mixed_chains }
    foreach launch [lrange $elements 0 end-1] capture [lrange $elements 1 end] {
        set launch_port [lindex [split [lindex $launch 1] /] 0]
        set capture_port [lindex [split [lindex $capture 1] /] 0]
        if {$launch_port ne $capture_port} {
            lappend links [list $index clocks $launch $capture]
        } elseif {[lindex $launch 1] ne [lindex $capture 1]} {
            lappend links [list $index edges $launch $capture]
        }
    }
    incr index
}
set crossings [llength [lsearch -all -index 1 -exact $links clocks]]
puts "scan links: $crossings links between clocks and [expr {[llength $links] - $crossings}] between edges, in $mixed_chains chains with more than one clock"

# Time shift mode with the tree propagated
set ::clock_tree_built 1
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
set parasitics [env_or PARASITICS placement]
if {$parasitics eq "extraction"} {
    read_corner_spef [file rootname $::env(IN_DB)].spef [env_or CORNERS slow]
} elseif {$parasitics eq "global_routing"} {
    read_guides [file rootname $::env(IN_DB)].guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Time one link
# Returns "" when no path is timed.
proc link_slack {launch capture side} {
    set paths [find_timing_paths -path_delay $side -from [get_pins [lindex $launch 3]] -to [get_pins [lindex $capture 2]]]
    if {[llength $paths] == 0} { return "" }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Time every link under skew
# Moving one pin at a time by the full skew covers every pair of pins that differ by it.
set scenarios [list {none 0.0}]
foreach port $clock_ports {
    lappend scenarios [list $port $skew] [list $port -$skew]
}
array set nominal {}
array set worst {}
foreach scenario $scenarios {
    lassign $scenario port latency
    set name "no skew"
    if {$port ne "none"} {
        set_clock_latency -source $latency [get_ports $port]
        set name [format "%s %+.1f ns" $port $latency]
    }
    set index 0
    foreach link $links {
        lassign $link chain kind launch capture
        foreach side {min max} {
            set slack [link_slack $launch $capture $side]
            set key $side,$index
            if {$slack eq ""} {
                set worst($key) [list "" untimed]
            } elseif {$port eq "none"} {
                set worst($key) [list $slack $name]
            } elseif {[lindex $worst($key) 0] ne "" && $slack < [lindex $worst($key) 0]} {
                set worst($key) [list $slack $name]
            }
        }
        if {$port eq "none"} { set nominal($index) [lindex $worst(min,$index) 0] }
        incr index
    }
    if {$port ne "none"} {
        set_clock_latency -source 0.0 [get_ports $port]
    }
}

# Report each link
proc ns {value} {
    if {$value eq ""} { return untimed }
    return [format %.3f $value]
}
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/scan_links_$corner.rpt w]
puts $report "Scan links between clocks, $::env(IN_DB), $corner corner, shift mode, parasitics by $parasitics"
puts $report "Slack in ns: hold without skew, then the worst hold and setup with one clock pin moved by $skew ns\n"
puts $report [format "%-5s %-30s %8s %8s %8s  %s" chain clocks hold "hold" setup "launch -> capture (worst hold with)"]
set failures 0
set lowest ""
set pairs [dict create]
set index 0
foreach link $links {
    lassign $link chain kind launch capture
    set hold_slack [lindex $worst(min,$index) 0]
    set setup_slack [lindex $worst(max,$index) 0]
    foreach slack [list $hold_slack $setup_slack] {
        if {$slack eq "" || $slack < 0} { incr failures; break }
    }
    if {$hold_slack ne "" && ($lowest eq "" || $hold_slack < $lowest) && $kind eq "clocks"} { set lowest $hold_slack }
    set pair "[lindex $launch 1] -> [lindex $capture 1]"
    set line [format "%-5d %-30s %8s %8s %8s  %s -> %s (%s)" $chain $pair [ns $nominal($index)] [ns $hold_slack] \
        [ns $setup_slack] [lindex $launch 0] [lindex $capture 2] [lindex $worst(min,$index) 1]]
    puts $report $line
    puts "scan links: $line"

    # sum up by pair of clocks
    dict incr pairs "$pair count"
    foreach {key value} [list nominal $nominal($index) hold $hold_slack setup $setup_slack] {
        if {$value ne "" && (![dict exists $pairs "$pair $key"] || $value < [dict get $pairs "$pair $key"])} {
            dict set pairs "$pair $key" $value
        }
    }
    incr index
}
puts $report ""
foreach key [lsort [dict keys $pairs "* count"]] {
    set pair [string range $key 0 end-6]
    set values {}
    foreach name {nominal hold setup} {
        set value ""
        if {[dict exists $pairs "$pair $name"]} { set value [dict get $pairs "$pair $name"] }
        lappend values [ns $value]
    }
    set line [format "%-30s %3d links, worst hold %s ns without skew and %s ns with it, worst setup %s ns" \
        $pair [dict get $pairs $key] {*}$values]
    puts $report $line
    puts "scan links: $line"
}
close $report

# Give the verdict
if {$mixed_chains && $crossings == 0} {
    lappend faults "$mixed_chains chains hold more than one clock, but no link between clocks was found"
}
if {[llength $chains] == 0} {
    lappend faults "no chain was traced"
}
if {$failures} {
    lappend faults "$failures of [llength $links] links miss hold or setup or are untimed"
}
foreach fault $faults {
    puts "FAIL scan links: $fault"
}
set lowest_text none
if {$lowest ne ""} { set lowest_text "[ns $lowest] ns" }
if {[llength $faults]} {
    puts "scan links: FAIL at $corner, $crossings links between clocks, worst hold slack $lowest_text"
    exit 1
}
puts "scan links: pass at $corner, $crossings links between clocks, worst hold slack $lowest_text"
