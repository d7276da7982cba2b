# Cell make-up of a checkpoint

read_db $::env(IN_DB)
set level $::env(LEVEL)
set stage $::env(STAGE)

# Classify by master, then by the name that the adding step gives
proc cell_class {name master} {
    switch -glob -- $master {
        sg13g2_fill* - sg13g2_decap* { return filler }
        sg13g2_IOPad* - sg13g2_Corner* - sg13g2_Filler* - bondpad_* { return pads }
        RM_IHPSG13* { return srams }
        xcor_tile { return tiles }
        sg13g2_antennanp { return diodes }
        sg13g2_tap* { return taps }
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
        return synthesized
    }
    switch -glob -- $name {
        clkbuf* - clkload* - clock_* { return clock }
        hold* { return hold }
        scan_* { return scan }
        _* - u_* { return synthesized }
    }
    return repair
}

set classes {synthesized scan clock hold repair diodes taps pads srams tiles filler}
foreach class $classes {
    dict set counts $class 0
}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [cell_class [$inst getName] [[$inst getMaster] getName]]
}

# Report one line a class and the total without filler and macros
set total 0
foreach class $classes {
    set count [dict get $counts $class]
    puts [format "makeup: %s %s %-12s %7d" $level $stage $class $count]
    if {$class ni {filler srams tiles}} {
        incr total $count
    }
}
puts [format "makeup: %s %s %-12s %7d" $level $stage cells $total]
if {$total == 0} {
    puts "ERROR: no cells in $::env(IN_DB)"
    exit 1
}
