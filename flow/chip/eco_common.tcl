# Chip ECO steps

# List a net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# Record instances and net pins
proc eco_record {} {
    set block [ord::get_db_block]
    set ::eco_instances [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::eco_pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set ::eco_pins [$net getName] [net_pins $net]
        }
    }
}

# Open incremental global routing
proc eco_start {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    global_route -start_incremental
}

# Buffer the timer's slew and capacitance violators
# repair_design judges a routed net by its own estimate (EST-0027), and it left a nand3_1
# driving 578 um at 3.83 ns against a 2.51 ns limit, and a flop driving 335 fF against
# 300. Pad pins and clock nets are skipped.
proc buffer_slew_violators {buffer_cell} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    set reported 0
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        incr reported
        regexp {^\s*(\S+)} $line -> name
        # The timer prints names without the database's escapes before brackets.
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]] }
        if {$iterm eq "NULL"} {
            if {[$block findBTerm $name] ne "NULL"} continue
            stop "eco: slew report names $name, which is no pin of the block"
        }
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
    }
    set inserted 0
    dict for {name net} $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
            puts "eco: slew on $name left alone, since a pad or no cell drives it"
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        if {[catch {insert_buffer -net $name -buffer_cell $buffer_cell \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_slew_buffer -net_name eco_slew_net} message]} {
            puts "eco: slew on $name left unbuffered: $message"
            continue
        }
        puts "eco: slew on $name, driven by [[$driver getInst] getName]/[[$driver getMTerm] getName], now buffered"
        incr inserted
    }
    puts "eco: $reported slew violations reported, $inserted nets buffered"
}

# Buffer slow wires near setup
# repair_timing times the nets it edits by wire load models (EST-0027), so it left drivers
# of 0.12 to 0.22 pF at 1.4 to 1.8 ns on a path 0.077 ns short of setup. Pads and clock
# nets are skipped.
proc buffer_slow_path_wires {margin slew_limit buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    set drivers [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $slew_limit} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set drivers [$net getName] [list $iterm [get_property $pin slew_max]]
        }
    }
    set buffered 0
    dict for {name entry} $drivers {
        lassign $entry iterm slew
        lassign [[$iterm getInst] getLocation] x y
        if {[catch {insert_buffer -net $name -buffer_cell $buffer_cell \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_wire_buffer -net_name eco_wire_net} message]} {
            puts "eco: slow wire $name left unbuffered: $message"
            continue
        }
        puts [format "eco: %s/%s drove %s at %.3f ns, now buffered" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $name $slew]
        incr buffered
    }
    puts "eco: [llength $ends] endpoints within $margin ns of setup, $buffered of [dict size $drivers] slow wires buffered"
}

# Legalize the new and resized cells alone
proc eco_legalize {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_instances $name]
            && [lindex [dict get $::eco_instances $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {2000 500}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Reroute the changed nets
proc eco_reroute {drc_report} {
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
    detailed_route -output_drc $drc_report -verbose 1
}
