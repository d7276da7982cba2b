# Scan flop swap and chain stitching

# swap each flop for its scan twin
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  return [swap_scan_flops_on [[$block findBTerm $enable_port] getNet]]
}

# swap with the scan enable from a net
proc swap_scan_flops_on {enable_net} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_df} [$master getName]]} continue
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName] ([$inst getName])" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  return $swapped
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace a clock pin to its port
# Returns the port, the net nearest it that cells can join, and 1 for an inverted clock.
# An untraceable pin gives its own net's name.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list "" NULL 0] }
  if {[dict exists $::scan_clock_sources [$net getId]]} { return [dict get $::scan_clock_sources [$net getId]] }
  set start $net
  set found [list [$start getName] $start 0]
  set root NULL
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      if {$root eq "NULL"} { set root $net }
      set found [list [[lindex $bterms 0] getName] $root [expr {$inversions % 2}]]
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] && $root eq "NULL"} { set root $net }
    set inputs {}
    foreach other [$inst getITerms] {
      if {$other eq $driver || [[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      if {[$other getIoType] in {INPUT INOUT} && [$other getNet] ne "NULL"} { lappend inputs $other }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin in $inputs} {
      set inputs [list $clock_pin]
    }
    if {[llength $inputs] != 1} break
    if {[string match sg13g2_inv_* [$master getName]]} { incr inversions }
    set net [[lindex $inputs 0] getNet]
  }
  dict set ::scan_clock_sources [$start getId] $found
  return $found
}
set scan_clock_sources [dict create]

# find the clock capturing a net's load
proc capture_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK" || [string equal -nocase [[$pin getMTerm] getName] clk]} {
          return [lindex [clock_source $pin] 0]
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D SCD}} {
      return [lindex [clock_source [$inst findITerm CLK]] 0]
    }
  }
  return ""
}

# list the clock period of each port
proc port_clock_periods {} {
  set periods [dict create]
  if {[catch {all_clocks} clocks]} { return $periods }
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      dict set periods [get_full_name $source] [get_property $clock period]
    }
  }
  return $periods
}

# Insert a retiming flop between clocks
# The flop takes the launching clock's falling edge, so the link holds for half a shift
# period whatever the tester's pin skew. Its reset is tied off, since it only serves shift.
proc insert_retiming_flop {data_net launch_inst label} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [clock_source [$launch_inst findITerm CLK]] port root inverted
  set clock_net $root
  if {!$inverted} {
    set inverter [$block findInst scan_retiming_inverter_$port]
    if {$inverter eq "NULL"} {
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] scan_retiming_inverter_$port]
      [$inverter findITerm A] connect $root
      [$inverter findITerm Y] connect [odb::dbNet_create $block scan_retiming_clock_$port]
      lappend ::scan_retiming_inverters $inverter
    }
    set clock_net [[$inverter findITerm Y] getNet]
  }
  set index [llength $::scan_retiming_flops]
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] scan_retiming_$index]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_retiming_tie_$index]
  set output [odb::dbNet_create $block scan_retiming_output_$index]
  [$flop findITerm D] connect $data_net
  [$flop findITerm CLK] connect $clock_net
  [$tie findITerm L_HI] connect [odb::dbNet_create $block scan_retiming_reset_$index]
  [$flop findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
  [$flop findITerm Q] connect $output
  lassign [inst_center $launch_inst] x y
  foreach inst [list $flop $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend ::scan_retiming_flops $flop
  set edge [expr {$inverted ? "rising" : "falling"}]
  puts "scan: chain $label, [$flop getName] on the $edge edge of $port after [$launch_inst getName]"
  return $output
}

# Stitch one chain per port pair by location
# A synchronizer's first stage goes right before its second, so no chain ends on it. A
# chain takes its clocks in turn, the output's last, with a retiming flop at each change.
proc stitch_chains {port_pairs first_stage_pattern strip_um} {
  set block [ord::get_db_block]
  set net_pairs {}
  foreach pair $port_pairs {
    lassign $pair in_port out_port
    lappend net_pairs [list [[$block findBTerm $in_port] getNet] [[$block findBTerm $out_port] getNet] "$in_port -> $out_port"]
  }
  return [stitch_chains_on $net_pairs $first_stage_pattern $strip_um]
}

# stitch between {input net, output net, label} entries
proc stitch_chains_on {net_pairs first_stage_pattern strip_um} {
  set block [ord::get_db_block]
  set port_pairs $net_pairs
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {int($strip_um * $dbu)}]

  # collect scan flops and their clocks, holding first stages aside
  set flops {}
  set first_stages {}
  set clocks [dict create]
  set ::scan_clock_sources [dict create]
  set ::scan_retiming_flops {}
  set ::scan_retiming_inverters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    dict set clocks [$inst getName] [lindex [clock_source [$inst findITerm CLK]] 0]
    if {[string match $first_stage_pattern [$inst getName]]} {
      set successor ""
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { set successor [[$iterm getInst] getName] }
      }
      if {$successor eq ""} { error "first stage [$inst getName] feeds no flop" }
      dict lappend first_stages $successor $inst
    } else {
      lappend flops [list {*}[inst_center $inst] $inst]
    }
  }

  # Split by height and order in serpentine strips
  # A flop counts once more for each first stage placed before it, so that the chains come
  # out even in their final length.
  set flops [lsort -integer -index 1 $flops]
  set count [llength $port_pairs]
  set weights {}
  foreach flop $flops {
    set name [[lindex $flop 2] getName]
    lappend weights [expr {1 + ([dict exists $first_stages $name] ? [llength [dict get $first_stages $name]] : 0)}]
  }
  set size [expr {int(ceil([tcl::mathop::+ 0 {*}$weights] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set chain_flops($chain) {}
  }
  set before 0
  foreach flop $flops weight $weights {
    lappend chain_flops([expr {min($count - 1, $before / $size)}]) $flop
    incr before $weight
  }
  set report {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $port_pairs $chain] in_net out_net label
    set group {}
    foreach flop $chain_flops($chain) {
      lassign $flop x y inst
      set column [expr {$x / $strip}]
      lappend group [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set group [lsort -integer -index 1 $group]
    set group [lsort -integer -index 0 $group]

    # Order by clock, slower clocks first
    # Retiming flops are still timed into the scan inputs in functional mode, and a slow
    # clock's falling edge leaves them the wider window.
    set output_clock [capture_clock $out_net]
    set group_clocks [lsort -unique [lmap entry $group {dict get $clocks [[lindex $entry 2] getName]}]]
    if {[llength $group_clocks] > 1} {
      set periods [port_clock_periods]
      set ranked {}
      foreach clock [lsearch -all -inline -not -exact $group_clocks $output_clock] {
        lappend ranked [list $clock [expr {[dict exists $periods $clock] ? [dict get $periods $clock] : 0.0}]]
      }
      set order [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
      if {$output_clock in $group_clocks} { lappend order $output_clock }
      set ordered {}
      foreach clock $order {
        set members {}
        foreach entry $group {
          if {[dict get $clocks [[lindex $entry 2] getName]] eq $clock} { lappend members $entry }
        }
        # walk each clock toward the next, so the last one ends where the plain walk does
        if {([llength $order] - [llength $ordered]) % 2 == 0} { set members [lreverse $members] }
        lappend ordered $members
      }
      set group [concat {*}$ordered]
    }

    # chain from the input port, retiming at each change of clock
    set previous $in_net
    set previous_inst ""
    set previous_clock ""
    set length 0
    set retimed 0
    foreach entry $group {
      set inst [lindex $entry 2]
      set chain_insts {}
      if {[dict exists $first_stages [$inst getName]]} {
        set chain_insts [dict get $first_stages [$inst getName]]
      }
      lappend chain_insts $inst
      foreach member $chain_insts {
        set clock [dict get $clocks [$member getName]]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
          set previous [insert_retiming_flop $previous $previous_inst $label]
          incr length
          incr retimed
        }
        [$member findITerm SCD] connect $previous
        set previous [[$member findITerm Q] getNet]
        set previous_inst $member
        set previous_clock $clock
        incr length
      }
    }
    if {$output_clock ne "" && $previous_clock ne "" && $output_clock ne $previous_clock} {
      set previous [insert_retiming_flop $previous $previous_inst $label]
      incr length
      incr retimed
    }

    # replace the output's tie with a buffer from the last flop
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads [llength [[$other getNet] getITerms]] }
        }
        if {$loads == 0} { odb::dbInst_destroy $driver }
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [inst_center [lindex $group end 2]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set retiming [expr {$retimed ? ", $retimed of them retiming" : ""}]
    lappend report "$label: $length flops$retiming"
    puts "scan: chain $label, $length flops$retiming"
  }

  # place each clock inverter amid its retiming flops
  foreach inverter $::scan_retiming_inverters {
    set xs {}
    set ys {}
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inverter} continue
      lassign [inst_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    $inverter setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inverter setPlacementStatus PLACED
  }
  if {[llength $::scan_retiming_flops]} {
    puts "scan: [llength $::scan_retiming_flops] retiming flops, [llength $::scan_retiming_inverters] clock inverters"
  }
  return $report
}
