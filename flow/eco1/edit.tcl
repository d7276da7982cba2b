# Chip ECO 1: netlist edit

source flow/chip/setup.tcl
source flow/eco1/common.tcl
source flow/common/scan_chains.tcl
source flow/common/chain_trace.tcl
package require json

load_chip_stage $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set targets [dict create]
set added_cells 0
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

set handle [open $::env(CONES)]
set cones [json::json2dict [read $handle]]
close $handle

proc new_inst {master name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        stop "instance $name exists already"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        stop "cannot create $name of $master"
    }
    incr ::added_cells
    return $inst
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        stop "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# Collect the nets of a buffer tree with their depths
# The root is found by climbing through buffers, and the tree holds every net below it.
proc tree_nets {net} {
    set root $net
    while {1} {
        set driver [driver_of $root]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set nets [list $root 0]
    set queue [list $root 0]
    while {[llength $queue]} {
        lassign $queue current depth
        set queue [lrange $queue 2 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output [expr {$depth + 1}]
                    lappend queue $output [expr {$depth + 1}]
                }
            }
        }
    }
    return $nets
}

# New cells count at their targets until they are placed
proc cell_xy {inst} {
    if {[dict exists $::targets [$inst getName]]} {
        return [dict get $::targets [$inst getName]]
    }
    return [inst_xy $inst]
}

proc pin_distance {iterm x y} {
    lassign [cell_xy [$iterm getInst]] px py
    return [expr {abs($px - $x) + abs($py - $y)}]
}

proc net_distance {net x y} {
    set best inf
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [pin_distance $iterm $x $y])}]
    }
    return $best
}

# Move loads behind a new buffer
# The buffer is named by its kind and goes to the mean of its loads' cells and the extra
# points given. Returns the buffer's output net.
proc buffer_loads {master kind net iterms {points {}}} {
    set counter ::${kind}_buffers
    set buffer [new_inst $master $::eco_prefix\_${kind}_buffer_[set $counter]]
    set output [new_net $::eco_prefix\_${kind}_net_[set $counter]]
    incr $counter
    foreach iterm $iterms {
        lappend points [cell_xy [$iterm getInst]]
        disconnect $iterm
        connect $iterm $output
    }
    connect [$buffer findITerm A] $net
    connect [$buffer findITerm X] $output
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set ::targets [$buffer getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    return $output
}

# Join a load to a distant net through buffers
# A link longer than the reach gets a chain of buffers: the first beside the output, so that
# the net keeps its load, and the others spread along the link's L-shaped path, so that no
# wire runs further than the reach. One scan link of 1,557 um, left to the repair stage,
# broke the capacitance limit (run eco1_2), and a row select net of 1,310 um did so after
# antenna repair (run eco1_3).
set link_reach [expr {400 * $dbu}]
set scan_buffers 0
set select_buffers 0
proc link_load {kind iterm net from to} {
    lassign $from fx fy
    lassign $to tx ty
    set dx [expr {abs($tx - $fx)}]
    set distance [expr {$dx + abs($ty - $fy)}]
    if {$distance <= $::link_reach} {
        connect $iterm $net
        return
    }
    set count [expr {int(ceil(double($distance) / $::link_reach))}]
    set counter ::${kind}_buffers
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$distance * $index / $count}]
        if {$along <= $dx} {
            set x [expr {$fx + ($tx > $fx ? $along : -$along)}]
            set y $fy
        } else {
            set x $tx
            set y [expr {$fy + ($ty > $fy ? 1 : -1) * ($along - $dx)}]
        }
        set buffer [new_inst sg13g2_buf_2 $::eco_prefix\_${kind}_buffer_[set $counter]]
        set output [new_net $::eco_prefix\_${kind}_net_[set $counter]]
        incr $counter
        connect [$buffer findITerm A] $net
        connect [$buffer findITerm X] $output
        dict set ::targets [$buffer getName] [list $x $y]
        set net $output
    }
    connect $iterm $net
    puts [format "eco: %s link to %s of %.0f um takes %d buffers" $kind "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] $count]
}

# Connect a new load to a signal within the fanout limit
# The load joins the nearest net of the signal's buffer tree that has room. Where none
# lies within 200 um, the shallowest full net within reach is split: a new buffer takes
# over the half of its loads nearest the new one, so that the tree grows by one level.
set fanout_buffers 0
proc connect_load {net iterm x y} {
    set block [ord::get_db_block]
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    set best NULL
    set best_distance inf
    set split NULL
    set split_key {inf inf}
    foreach {candidate depth} [tree_nets $net] {
        if {[$candidate getSigType] ni {SIGNAL}} {
            stop "[$candidate getName] is no signal net"
        }
        set distance [net_distance $candidate $x $y]
        if {[load_count $candidate] < $::max_fanout} {
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
            continue
        }
        set key [list [expr {$distance < $reach ? $depth : 1000 + $distance}] $distance]
        if {[lindex $key 0] < [lindex $split_key 0]
            || ([lindex $key 0] == [lindex $split_key 0] && [lindex $key 1] < [lindex $split_key 1])} {
            set split $candidate
            set split_key $key
        }
    }
    if {$best eq "NULL" || ($best_distance > $reach && [lindex $split_key 1] < $reach)} {
        if {$split eq "NULL"} {
            stop "no net of [$net getName] to split"
        }
        set loads {}
        foreach other [$split getITerms] {
            if {[$other isOutputSignal]} continue
            lappend loads [list [pin_distance $other $x $y] $other]
        }
        set loads [lrange [lsort -real -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        set best [buffer_loads sg13g2_buf_4 fanout $split [lmap entry $loads {lindex $entry 1}] [list [list $x $y]]]
        puts "eco: [$split getName] split, [[[driver_of $best] getInst] getName] takes [llength $loads] of its loads"
    }
    connect $iterm $best
}

# Find the buffer tree of a clock, and its leaf buffers
proc clock_leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output eq "NULL"} continue
                lappend nets $output
                foreach load [$output getITerms] {
                    if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] getMaster] ne [$inst getMaster]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

# Hang new flops on a clock
# Groups of up to eight flops, taken in order of height, get a copy of the nearest leaf
# buffer whose input net has room, so they sit at the depth of the flops beside them.
set clock_copies 0
proc connect_clock {root flops} {
    set block [ord::get_db_block]
    set leaves [clock_leaf_buffers $root]
    if {![llength $leaves]} {
        stop "clock [$root getName] has no leaf buffer"
    }
    set ordered {}
    foreach flop $flops {
        lassign [dict get $::targets [$flop getName]] x y
        lappend ordered [list $y $x $flop]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 0 $ordered]]
    set ordered [lsort -integer -index 0 $ordered]
    for {set start 0} {$start < [llength $ordered]} {incr start $::max_fanout} {
        set group [lrange $ordered $start [expr {$start + $::max_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry y x
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set best NULL
        set best_distance inf
        foreach leaf $leaves {
            if {[load_count [[$leaf findITerm A] getNet]] >= $::max_fanout} continue
            lassign [inst_xy $leaf] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            stop "no leaf buffer of [$root getName] has room on its input"
        }
        set copy [new_inst [[$best getMaster] getName] $::eco_prefix\_clock_buffer_$::clock_copies]
        set output [new_net $::eco_prefix\_clock_net_$::clock_copies]
        $output setSigType CLOCK
        incr ::clock_copies
        connect [$copy findITerm A] [[$best findITerm A] getNet]
        connect [$copy findITerm X] $output
        foreach entry $group {
            connect [[lindex $entry 2] findITerm CLK] $output
        }
        dict set ::targets [$copy getName] [list $x $y]
        puts [format "eco: %s copies %s for %d flops of %s, %.0f um from the leaf" [$copy getName] [$best getName] \
            [llength $group] [$root getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
}

# Remove logic that drives nothing
set removed_cells {}
proc sweep {net} {
    if {[load_count $net] > 0} return
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_* [$master getName]] || [$master findMTerm CLK] ne "NULL"
        || [string match sg13g2_IOPad* [$master getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL}} continue
        if {[$iterm isOutputSignal]} {
            if {[load_count [$iterm getNet]] > 0} return
        } else {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::removed_cells "[$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            disconnect $iterm
        }
    }
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
    }
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}

set targets_list [dict get $cones targets]
set logic_list [dict get $cones logic]
set boundary [dict get $cones boundary]
set internal [dict get $cones internal]

# Find the sibling of each new register
# A new select bit sits beside bit 0 of its row's select register of the same stage, and
# the new read bit beside read bit 5.
proc sibling_name {name} {
    if {[regexp {^(.*)row_one_(pending|next|active)\[(\d+)\]_reg$} $name -> prefix stage row]} {
        return "${prefix}row_$stage\[[expr {6 * $row}]\]_reg"
    }
    if {[regexp {^(.*)rdata\[6\]_reg$} $name -> prefix]} {
        return "${prefix}rdata\[5\]_reg"
    }
    stop "no sibling rule for $name"
}

# Create the new registers as scan flops beside their siblings
set new_flops {}
set cone_nets [dict create]
foreach target $targets_list {
    if {![dict get $target added]} continue
    set name [dict get $target name]
    set master [regsub {^sg13g2_df} [dict get $target master] sg13g2_sdf]
    set sibling [find_inst [sibling_name $name]]
    set flop [new_inst $master [db_name $name]]
    lappend new_flops $flop
    dict set targets [$flop getName] [inst_xy $sibling]
    set pins [dict get $target pins]
    set output [new_net [db_name [dict get $pins Q]]]
    connect [$flop findITerm Q] $output
    dict set cone_nets [dict get $pins Q] $output
    dict set sibling_of [$flop getName] $sibling
}
puts "eco: [llength $new_flops] new flops"

# Create the cone logic
foreach cell $logic_list {
    set inst [new_inst [dict get $cell master] $eco_prefix\_[string trim [dict get $cell name] _]]
    dict set cell_inst [dict get $cell name] $inst
}
foreach net $internal {
    dict set cone_nets $net [new_net $eco_prefix\_net_[string trim [regsub -all {[^A-Za-z0-9_]} $net _] _]]
}

# Connect the cones
# Inputs from the release logic join their buffer trees within the fanout limit.
proc cone_net {net} {
    if {[dict exists $::cone_nets $net]} {
        return [dict get $::cone_nets $net]
    }
    if {![dict exists $::boundary $net]} {
        stop "cone net $net has no source"
    }
    set source [dict get $::boundary $net]
    if {[dict get $source kind] ne "pin"} {
        stop "cone net $net comes from a [dict get $source kind]"
    }
    set iterm [[find_inst [dict get $source inst]] findITerm [dict get $source pin]]
    if {[$iterm getNet] eq "NULL"} {
        stop "[dict get $source inst]/[dict get $source pin] drives no net"
    }
    return [$iterm getNet]
}

proc connect_cone_pin {iterm net} {
    set db_net [cone_net $net]
    if {[$iterm isOutputSignal] || [dict exists $::cone_nets $net]} {
        connect $iterm $db_net
    } else {
        lassign [dict get $::targets [[$iterm getInst] getName]] x y
        connect_load $db_net $iterm $x $y
    }
}

# Place the cone logic between its neighbours
# Each cell starts at the centre of the die's band and moves, round by round, to the mean of
# the cells and release drivers on its nets.
foreach target $targets_list {
    if {![dict get $target added]} {
        set flop [find_inst [dict get $target name]]
        dict set targets [$flop getName] [inst_xy $flop]
    }
}
foreach cell $logic_list {
    dict set targets [[dict get $cell_inst [dict get $cell name]] getName] [inst_xy [find_inst [sibling_name [dict get [lindex $targets_list 0] name]]]]
}
set net_members [dict create]
foreach cell $logic_list {
    foreach {pin net} [dict get $cell pins] {
        dict lappend net_members $net [[dict get $cell_inst [dict get $cell name]] getName]
    }
}
foreach target $targets_list {
    set name [db_name [dict get $target name]]
    foreach {pin net} [dict get $target pins] {
        if {$pin in {D Q}} {
            dict lappend net_members $net $name
        }
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach cell $logic_list {
        set name [[dict get $cell_inst [dict get $cell name]] getName]
        set xs {}
        set ys {}
        foreach {pin net} [dict get $cell pins] {
            if {[dict exists $boundary $net] && ![dict exists $cone_nets $net]} {
                lassign [inst_xy [[driver_of [cone_net $net]] getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            if {[dict exists $net_members $net]} {
                foreach member [dict get $net_members $net] {
                    if {$member eq $name} continue
                    lassign [dict get $targets $member] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set targets $name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}

foreach cell $logic_list {
    set inst [dict get $cell_inst [dict get $cell name]]
    foreach {pin net} [dict get $cell pins] {
        connect_cone_pin [$inst findITerm $pin] $net
    }
}

# Connect the registers' next state
# A changed release register leaves its old next-state logic, which is removed once it
# drives nothing.
foreach target $targets_list {
    set name [dict get $target name]
    set flop [find_inst $name]
    set d_net [cone_net [dict get [dict get $target pins] D]]
    set d_pin [$flop findITerm D]
    if {![dict get $target added]} {
        set old [$d_pin getNet]
        disconnect $d_pin
        connect $d_pin $d_net
        sweep $old
        puts "eco: $name takes its new next state"
        continue
    }
    connect $d_pin $d_net
}
puts "eco: [llength $removed_cells] cells of old next-state logic removed"

# Add the constant row to each row output register
# The output register ORs the active or, in the frame mark's cycle, the next constant-row
# bit into its selected tap, as the crossbar selects its tap. The frame mark is the net on
# the D pin of the crossbar's registered frame mark.
set row_muxes 0
foreach row [dict get $cones row_outputs] {
    set name [dict get $row name]
    set flop [find_inst $name]
    set next ""
    set active ""
    foreach source [dict get $row reads] {
        if {[string match *row_one_next* $source]} { set next $source }
        if {[string match *row_one_active* $source]} { set active $source }
    }
    if {$next eq "" || $active eq ""} {
        stop "$name does not read one next and one active bit"
    }
    regexp {^(.*\.)} $name -> prefix
    set frame_net [[[find_inst ${prefix}frame_x_reg] findITerm D] getNet]
    set index $row_muxes
    set mux [new_inst sg13g2_mux2_1 $eco_prefix\_row_select_$index]
    set gate [new_inst sg13g2_or2_1 $eco_prefix\_row_one_$index]
    set select_net [new_net $eco_prefix\_row_select_net_$index]
    set d_net [new_net $eco_prefix\_row_d_net_$index]
    lassign [dict get $targets [db_name $next]] next_x next_y
    lassign [dict get $targets [db_name $active]] active_x active_y
    dict set targets [$mux getName] [list [expr {($next_x + $active_x) / 2}] [expr {($next_y + $active_y) / 2}]]
    dict set targets [$gate getName] [inst_xy $flop]
    connect [$mux findITerm A0] [[[find_inst $active] findITerm Q] getNet]
    connect [$mux findITerm A1] [[[find_inst $next] findITerm Q] getNet]
    lassign [dict get $targets [$mux getName]] x y
    connect_load $frame_net [$mux findITerm S] $x $y
    connect [$mux findITerm X] $select_net
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    disconnect $d_pin
    connect [$gate findITerm A] $old
    link_load select [$gate findITerm B] $select_net [dict get $targets [$mux getName]] [dict get $targets [$gate getName]]
    connect [$gate findITerm X] $d_net
    connect $d_pin $d_net
    incr row_muxes
}
puts "eco: $row_muxes row output registers take the constant row"

# Halve loads {x y iterm} across their wider spread until no group exceeds the fanout limit
proc split_loads {loads} {
    if {[llength $loads] <= $::max_fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

# A tree of its own for new loads of a release net
# The loads are halved across their wider spread until no group exceeds the fanout limit,
# and each group gets a buffer at its centre; the buffers are grouped so in turn, until one
# branch buffer beside the net's driver takes the last level. So the release net gains one
# load beside its driver, and no net of its tree gains any. Links over the reach get buffers.
set tree_buffers 0
set reset_buffers 0
proc own_tree {kind net iterms} {
    set net [lindex [tree_nets $net] 0]
    if {[load_count $net] >= $::max_fanout} {
        stop "[$net getName], the root of a tree, has no room for a branch"
    }
    set level {}
    foreach iterm $iterms {
        lappend level [list {*}[cell_xy [$iterm getInst]] $iterm]
    }
    set master sg13g2_buf_2
    while {1} {
        set top [expr {[llength $level] <= $::max_fanout}]
        if {$top} {
            set groups [list $level]
        } else {
            set groups [split_loads $level]
        }
        set next {}
        foreach group $groups {
            if {$top} {
                set centre [inst_xy [[driver_of $net] getInst]]
            } else {
                set centre [list [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}] \
                    [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]]
            }
            set buffer [new_inst [expr {$top ? "sg13g2_buf_4" : $master}] $::eco_prefix\_${kind}_tree_buffer_$::tree_buffers]
            set output [new_net $::eco_prefix\_${kind}_tree_net_$::tree_buffers]
            incr ::tree_buffers
            connect [$buffer findITerm X] $output
            dict set ::targets [$buffer getName] $centre
            foreach member $group {
                lassign $member x y iterm
                link_load $kind $iterm $output $centre [list $x $y]
            }
            lappend next [list {*}$centre [$buffer findITerm A]]
        }
        if {$top} {
            connect [$buffer findITerm A] $net
            break
        }
        set level $next
        set master sg13g2_buf_4
    }
    puts "eco: [llength $iterms] new loads of [$net getName] take a tree of their own, $::tree_buffers buffers so far"
}

# Clock, reset and scan enable of the new flops
# Each new flop takes the clock and reset nets of its register in the resynthesized
# netlist, found by name in the routed database, and the scan enable behind its pad. The
# resets get a tree of their own from the reset tree's root: joined to the release tree's
# nets near its root, they slowed a release path from the core reset through 13 of its
# buffers to the crossbar's clock gate enable to -0.053 ns with fill (run eco1_3).
set clocks [dict create]
set resets [dict create]
set enable_root [[[find_inst u_pad_scan_en] findITerm p2c] getNet]
foreach target $targets_list {
    if {![dict get $target added]} continue
    set flop [find_inst [dict get $target name]]
    set pins [dict get $target pins]
    set clock [$block findNet [db_name [dict get $pins CLK]]]
    if {$clock eq "NULL"} {
        stop "no clock net [dict get $pins CLK] for [$flop getName]"
    }
    dict lappend clocks [$clock getName] $flop
    lassign [dict get $targets [$flop getName]] x y
    set reset [$block findNet [db_name [dict get $pins RESET_B]]]
    if {$reset eq "NULL"} {
        stop "no reset net [dict get $pins RESET_B] for [$flop getName]"
    }
    set sibling [dict get $sibling_of [$flop getName]]
    foreach {pin root} [list RESET_B $reset SCE $enable_root] {
        set sibling_net [[$sibling findITerm $pin] getNet]
        if {[lsearch -exact [dict keys [tree_nets $root]] $sibling_net] < 0} {
            stop "[$sibling getName]/$pin is not on the tree of [$root getName]"
        }
    }
    dict lappend resets [$reset getName] [$flop findITerm RESET_B]
    connect_load $enable_root [$flop findITerm SCE] $x $y
}
dict for {clock flops} $clocks {
    connect_clock [$block findNet $clock] $flops
}
dict for {name iterms} $resets {
    own_tree reset [$block findNet $name] $iterms
}

# Splice the new flops into the chains
# The flops are split by height into eight groups, lowest first, and group k goes into
# chain k's top segment ahead of its clk_core flop nearest the group.
set outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend outputs "scan_out\[$chain\]"
}
set ordered {}
foreach flop $new_flops {
    lassign [dict get $targets [$flop getName]] x y
    lappend ordered [list $y $x $flop]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
set count [llength $ordered]
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
    set size [expr {$count / 8 + ($chain < $count % 8 ? 1 : 0)}]
    set group [lmap entry [lrange $ordered $start [expr {$start + $size - 1}]] {lindex $entry 2}]
    incr start $size

    # Trace the segment to its tile
    set net [[[find_inst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set links {}
    while {1} {
        set next [scan_successors $net $outputs]
        if {[llength $next] != 1} {
            stop "chain $chain branches or ends after [llength $links] flops"
        }
        lassign [lindex $next 0] kind iterm
        if {$kind ne "flop"} break
        set inst [$iterm getInst]
        lappend links [list $inst [$iterm getNet]]
        set net [[$inst findITerm Q] getNet]
    }

    # Pick the splice point
    set sum_x 0
    set sum_y 0
    foreach flop $group {
        lassign [dict get $targets [$flop getName]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best ""
    set best_distance inf
    set previous ""
    foreach link $links {
        lassign $link inst scan_net
        set clock [lindex [clock_source [$inst findITerm CLK]] 0]
        if {$previous ne "" && $clock eq "clk_core" && [lindex [clock_source [$previous findITerm CLK]] 0] eq "clk_core"
            && ![string match *meta* [$previous getName]] && [$inst findITerm SCD] ne "NULL"
            && [$previous findITerm SCD] ne "NULL"} {
            lassign [inst_xy $inst] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $link
                set best_distance $distance
            }
        }
        set previous $inst
    }
    if {$best eq ""} {
        stop "chain $chain has no clk_core link"
    }
    lassign $best ahead scan_net

    # Walk the group from the splice point
    set walk {}
    set here [inst_xy $ahead]
    while {[llength $group]} {
        set nearest 0
        set nearest_distance inf
        for {set index 0} {$index < [llength $group]} {incr index} {
            lassign [dict get $targets [[lindex $group $index] getName]] fx fy
            set distance [expr {abs($fx - [lindex $here 0]) + abs($fy - [lindex $here 1])}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        set flop [lindex $group $nearest]
        lappend walk $flop
        set here [dict get $targets [$flop getName]]
        set group [lreplace $group $nearest $nearest]
    }
    set previous_net $scan_net
    set previous_xy [cell_xy [[driver_of $scan_net] getInst]]
    foreach flop $walk {
        link_load scan [$flop findITerm SCD] $previous_net $previous_xy [cell_xy $flop]
        set previous_net [[$flop findITerm Q] getNet]
        set previous_xy [cell_xy $flop]
    }
    set scd [$ahead findITerm SCD]
    disconnect $scd
    link_load scan $scd $previous_net $previous_xy [inst_xy $ahead]
    puts [format "eco: chain %d takes %d new flops ahead of %s, %.0f um from their centre" $chain [llength $walk] \
        [$ahead getName] [expr {double($best_distance) / $dbu}]]
}

# Report the chains as the stitcher does
set handle [open $::env(REPORTS)/2_edit_scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[[find_inst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set length 0
    set retiming 0
    while {1} {
        set next [scan_successors $net $outputs]
        lassign [lindex $next 0] kind iterm
        if {$kind ne "flop"} break
        set inst [$iterm getInst]
        incr length
        if {[$inst findITerm SCD] eq "NULL"} {
            incr retiming
        }
        set net [[$inst findITerm Q] getNet]
    }
    set tile_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set line "scan_in\[$chain\] -> $tile_pin: $length flops[expr {$retiming ? ", $retiming of them retiming" : ""}]"
    puts $handle $line
    puts "eco: chain $line"
}
close $handle

# Check the edit
set open {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    stop "unconnected pins of new cells: [lrange $open 0 9]"
}
# Buffer the new nets over the fanout limit
# The resynthesized netlist has no buffers, and repair buffers placed after routing crowd the
# crossbar (run eco1_2). The loads of such a net are halved across their wider spread until
# no group exceeds the limit, and each group gets a buffer at its centre.
set load_buffers 0
set buffered_nets 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $start_nets $name] || [load_count $net] <= $max_fanout} continue
    if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
        stop "new net $name over the fanout limit has ports or is no signal net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads [list {*}[cell_xy [$iterm getInst]] $iterm]
    }
    set groups [split_loads $loads]
    if {[llength $groups] > $max_fanout} {
        stop "new net $name has [llength $loads] loads, more than one level of buffers serves"
    }
    foreach group $groups {
        buffer_loads sg13g2_buf_2 load $net [lmap load $group {lindex $load 2}]
    }
    incr buffered_nets
    puts "eco: new net $name with [llength $loads] loads takes [llength $groups] buffers"
}
puts "eco: $buffered_nets new nets over the fanout limit take $load_buffers buffers"

# Size the cone logic to its loads
# The resynthesized cone has single-drive cells, which the placement spreads between the
# crossbar's rows and the register block: read_data[6]'s path had nets of 250 to 670 um and
# loads up to 131 fF, and missed setup by 0.026 ns with fill (run eco1_3). Each cone cell's
# load is estimated from its net's pins and half-perimeter at the targets; a cell over the
# load that its drive serves takes the next drive of its kind in the cell list, and a cell
# with none gets a buffer beside it over a load that a buffer serves better.
set wire_ff_per_um 0.2
set pin_ff 4
set drive_limits {1 30 2 60 4 120}
set buffer_above_ff 45
set handle [open $::env(DONT_USE)]
set dont_use [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^(#|$)}]
close $handle
proc estimated_load {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [cell_xy [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    return [expr {[load_count $net] * $::pin_ff + $hpwl * $::wire_ff_per_um}]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set resized 0
set drive_buffers 0
foreach cell $logic_list {
    set inst [dict get $cell_inst [dict get $cell name]]
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set load [estimated_load $net]
    set name [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> kind drive]} {
        stop "cone cell [$inst getName] of $name has no drive in its name"
    }
    set need 4
    foreach {size limit} $drive_limits {
        if {$load <= $limit} {
            set need $size
            break
        }
    }
    if {$need <= $drive} continue
    set chosen ""
    foreach {size limit} $drive_limits {
        if {$size <= $drive} continue
        set master "${kind}_$size"
        if {[$db findMaster $master] eq "NULL" || $master in $dont_use} continue
        set chosen $master
        if {$size >= $need} break
    }
    if {$chosen ne ""} {
        $inst swapMaster [$db findMaster $chosen]
        incr resized
        puts [format "eco: %s of %s drives about %.0f fF, and becomes %s" [$inst getName] $name $load $chosen]
    } elseif {$load > $buffer_above_ff} {
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        set buffered [buffer_loads sg13g2_buf_4 drive $net $loads]
        dict set targets $::eco_prefix\_drive_buffer_[expr {$drive_buffers - 1}] [cell_xy $inst]
        puts [format "eco: %s of %s drives about %.0f fF, and takes a buffer beside it" [$inst getName] $name $load]
    }
}
puts "eco: $resized cone cells sized up, $drive_buffers drive buffers"

# Every touched net must stay within the fanout limit.
set overloaded {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] <= $max_fanout} continue
    lappend overloaded "$name ([load_count $net])"
}
if {[llength $overloaded]} {
    stop "nets over the fanout limit: [lrange $overloaded 0 9]"
}

# Write the edit
set handle [open $::env(REPORTS)/2_edit_targets.txt w]
dict for {name xy} $targets {
    if {[$block findInst $name] eq "NULL"} continue
    puts $handle [list $name {*}$xy]
}
close $handle
set handle [open $::env(REPORTS)/2_edit_removed.txt w]
puts $handle [join $removed_cells "\n"]
close $handle
puts "eco: $added_cells cells added ([llength $new_flops] flops, [llength $logic_list] cone logic, [expr {2 * $row_muxes}] row logic, $clock_copies clock buffers, $fanout_buffers fanout buffers, $load_buffers load buffers, $scan_buffers scan buffers, $select_buffers select buffers, $tree_buffers tree buffers, $reset_buffers reset link buffers, $drive_buffers drive buffers, $resized cells sized up), [llength $removed_cells] removed"
write_touched $::env(REPORTS)/2_edit_nets.txt
write_db $::env(OUT_DB)
count_removed $::env(OUT_DB) eco1_edit
