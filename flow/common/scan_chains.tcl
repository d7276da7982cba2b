# Scan flop swap and chain stitching

# replace every flop by its scan twin (sg13g2_dfrbp_1 -> sg13g2_sdfrbp_1), keeping its name
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  return [swap_scan_flops_on [[$block findBTerm $enable_port] getNet]]
}

# the same, with the scan enable taken from a net (at the chip, behind its pad)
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

# Stitch one chain per {scan_in scan_out} port pair by location: the flops are split
# by height into equal groups, and each group is walked west to east in upright strips.
# A synchronizer's first stage goes right before its second, so no chain ends on it.
proc stitch_chains {port_pairs first_stage_pattern strip_um} {
  set block [ord::get_db_block]
  set net_pairs {}
  foreach pair $port_pairs {
    lassign $pair in_port out_port
    lappend net_pairs [list [[$block findBTerm $in_port] getNet] [[$block findBTerm $out_port] getNet] "$in_port -> $out_port"]
  }
  return [stitch_chains_on $net_pairs $first_stage_pattern $strip_um]
}

# the same between nets: each entry is {input net, output net, label}
proc stitch_chains_on {net_pairs first_stage_pattern strip_um} {
  set block [ord::get_db_block]
  set port_pairs $net_pairs
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {int($strip_um * $dbu)}]

  # collect scan flops, holding first stages aside
  set flops {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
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

  # split by height and order each group in serpentine strips
  set flops [lsort -integer -index 1 $flops]
  set count [llength $port_pairs]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set report {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $port_pairs $chain] in_net out_net label
    set group {}
    foreach flop [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lassign $flop x y inst
      set column [expr {$x / $strip}]
      lappend group [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set group [lsort -integer -index 1 $group]
    set group [lsort -integer -index 0 $group]

    # chain from the input port
    set previous $in_net
    set length 0
    foreach entry $group {
      set inst [lindex $entry 2]
      if {[dict exists $first_stages [$inst getName]]} {
        foreach first [dict get $first_stages [$inst getName]] {
          [$first findITerm SCD] connect $previous
          set previous [[$first findITerm Q] getNet]
          incr length
        }
      }
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      incr length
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
    lappend report "$label: $length flops"
    puts "scan: chain $label, $length flops"
  }
  return $report
}
