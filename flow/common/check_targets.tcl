# Floorplan and scan target check

# load the targets and the placed design
set targets_file $::env(TARGETS)
source $targets_file
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set design [$block getName]
puts "check: $design in $::env(IN_DB) against $targets_file"

set checked {utilization keep-outs pins macros chains routing}
set faults [dict create]
set unchecked {}

proc fault {target message} {
  dict lappend ::faults $target $message
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}

# sort instances into macros and standard cells, adding up the counted area
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    if {[info exists partition_master] && [$master getName] eq $partition_master} continue
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type]} {
    lappend cells $inst
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure a partition over its core. At the chip the partitions stand in one
# column against the east side, so the band is the core west of that column.
set region core
set region_east [$core xMax]
if {[info exists partition_master]} {
  set region band
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set region_east [expr {min($region_east, [[$inst getBBox] xMin])}]
    }
  }
}
set region_width [expr {$region_east - [$core xMin]}]
set region_area [expr {$region_width * double([$core dy]) / ($dbu * $dbu)}]
set measured [expr {100.0 * ($cell_area + $macro_area) / $region_area}]
lassign $utilization_window low high
set planned ""
if {[info exists utilization]} { set planned [format ", planned %.0f %%" [expr {100 * $utilization}]] }
puts [format "utilization: %.1f %% (cells %.0f um2, macros %.0f um2, %s %s x %s um), window %s..%s %%%s" \
  $measured $cell_area $macro_area $region [um $region_width] [um [$core dy]] $low $high $planned]
if {$measured < $low || $measured > $high} {
  fault utilization [format "%.1f %% lies outside %s..%s %%" $measured $low $high]
}
if {[llength $unplaced]} {
  fault utilization "[llength $unplaced] instances are not placed ([join [lrange $unplaced 0 2] {, }])"
}

# Collect keep-outs: every macro grown by the floorplan's halo, and the hard
# placement blockages that the floorplan wrote into the database.
set margin [expr {[info exists halo] ? round($halo * $dbu) : 0}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list "[$inst getName] and its halo" \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keepouts [list "the placement blockage at ([um [$box xMin]], [um [$box yMin]])" \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockages
}
if {$margin == 0 && $blockages == 0} {
  fault keep-outs "the settings give no halo and the database holds no placement blockage"
}

# find standard cells inside a keep-out
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell_xl [$box xMin]
  set cell_yl [$box yMin]
  set cell_xh [$box xMax]
  set cell_yh [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout where xl yl xh yh
    if {$cell_xl < $xh && $xl < $cell_xh && $cell_yl < $yh && $yl < $cell_yh} {
      if {$intruders < 3} { fault keep-outs "[$inst getName] lies in $where" }
      incr intruders
      break
    }
  }
}
if {$intruders > 3} { fault keep-outs "[expr {$intruders - 3}] more cells lie in keep-outs" }
puts [format "keep-outs: %d cells inside %d macros with a %s um halo and %d placement blockages" \
  $intruders [llength $macros] [um $margin] $blockages]

# Check the partition pins: each side from the first matching pattern, signals
# within the pin layers and supplies on their own layer.
if {[info exists pin_sides]} {
  lassign $signal_pin_layers bottom top
  set bottom_level [routing_level $bottom]
  set top_level [routing_level $top]
  set supply_level [routing_level $supply_pin_layer]
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set expected ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] == 0} {
      fault pins "$name has no pin shape"
      continue
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$supply} {
        if {$level != $supply_level} { fault pins "$name has a shape on [$layer getName], not $supply_pin_layer" }
        continue
      }
      if {$level < $bottom_level || $level > $top_level} {
        fault pins "$name is on [$layer getName], outside $bottom..$top"
      }
      set side none
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {$side ne $expected} { fault pins "$name is on the $side edge, expected $expected" }
      dict incr sides $side
    }
  }
  puts "pins: signal shapes by edge [dict get $sides], layers $bottom..$top, supplies on $supply_pin_layer"
}

# Check the pad ring: each port's pad on its side, corner pads first from their corner
if {[info exists pad_sides]} {
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} { lappend pads $inst }
  }
  proc pad_side {inst} {
    set box [$inst getBBox]
    set distances [list \
      west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  }
  proc pad_of {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] in $::pads} { return [$iterm getInst] }
    }
    return ""
  }
  set sides [dict create]
  foreach {port expected} $pad_sides {
    set pad [pad_of $port]
    if {$pad eq ""} {
      fault pins "$port has no pad"
      continue
    }
    set side [pad_side $pad]
    if {$side ne $expected} { fault pins "$port has its pad on the $side side, expected $expected" }
    dict incr sides $side
  }
  foreach {port corner} $corner_pads {
    set pad [pad_of $port]
    if {$pad eq ""} continue
    lassign [split $corner _] corner_y corner_x
    set side [pad_side $pad]
    if {$side ni [list $corner_y $corner_x]} {
      fault pins "$port has its pad on the $side side, away from the $corner corner"
      continue
    }
    set axis [expr {$side in {north south} ? "x" : "y"}]
    set toward_low [expr {$corner_x eq "west" && $axis eq "x" || $corner_y eq "south" && $axis eq "y"}]
    set position [expr {$axis eq "x" ? [[$pad getBBox] xMin] : [[$pad getBBox] yMin]}]
    foreach other $pads {
      if {$other eq $pad || [pad_side $other] ne $side} continue
      set other_position [expr {$axis eq "x" ? [[$other getBBox] xMin] : [[$other getBBox] yMin]}]
      if {$toward_low ? $other_position < $position : $other_position > $position} {
        fault pins "$port is not the pad next to the $corner corner ([$other getName] lies nearer)"
        break
      }
    }
  }
  puts "pins: [llength $pads] pads, checked ports by side [dict get $sides]"
}
if {![info exists pin_sides] && ![info exists pad_sides]} {
  fault pins "the targets give neither pin sides nor pad sides"
}

# Check each macro column: count, one x, flush with its core edge, name order from
# the south, orientations in that order and the channels between neighbours.
foreach column $macro_columns {
  lassign $column pattern edge orientations channel_limit
  set members {}
  foreach inst $macros {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend members [list [[$inst getBBox] yMin] $inst] }
  }
  set members [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
  if {[llength $members] != [llength $orientations]} {
    fault macros "[llength $members] instances of $pattern, expected [llength $orientations]"
    continue
  }
  set names [lmap inst $members {$inst getName}]
  if {$names ne [lsort -dictionary $names]} {
    fault macros "$pattern from the south is [join $names {, }], not in name order"
  }
  set channels {}
  set previous ""
  foreach inst $members expected $orientations {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $expected} {
      fault macros "[$inst getName] is [$inst getOrient], expected $expected"
    }
    if {[$box xMin] != [[[lindex $members 0] getBBox] xMin]} {
      fault macros "[$inst getName] stands out of the column at x [um [$box xMin]] um"
    }
    if {$edge eq "east" && [$box xMax] != [$core xMax] || $edge eq "west" && [$box xMin] != [$core xMin]} {
      fault macros "[$inst getName] is not flush with the core's $edge edge"
    }
    if {$previous ne ""} {
      set channel [expr {[$box yMin] - [[$previous getBBox] yMax]}]
      lappend channels [um $channel]
      if {$channel < 0} { fault macros "[$inst getName] overlaps [$previous getName]" }
      if {$channel_limit ne "" && $channel > round($channel_limit * $dbu)} {
        fault macros "the channel under [$inst getName] is [um $channel] um, more than $channel_limit um"
      }
    }
    set previous $inst
  }
  puts "macros: $pattern at the $edge edge, [join [lmap inst $members {string cat [$inst getName] " " [$inst getOrient]}] {, }]; channels [join $channels {, }] um"
}

source $::env(FLOW_DIR)/common/chain_trace.tcl

# find flops, scan flops and synchronizer first stages
set flops {}
set stitched 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  lappend flops $inst
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} { incr stitched }
}
proc first_stage {inst} {
  if {![string match $::first_stage_pattern [$inst getName]]} { return 0 }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} { return 1 }
  }
  return 0
}

# trace every chain from its scan input to its scan output
set scan_outputs [lmap chain $chains {lindex $chain 1}]
if {$stitched == 0 && [info exists unstitched_chains_allowed] && $unstitched_chains_allowed} {
  lappend unchecked chains
  puts "chains: not checked, [llength $flops] flops and no scan input connected"
} else {
  set owner [dict create]
  set lengths {}
  set summary {}
  foreach chain $chains {
    lassign $chain in_port out_port through
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault chains "no net on $in_port"
      continue
    }
    set net [$bterm getNet]
    set last $in_port
    set last_flop ""
    set passed {}
    set length 0
    while 1 {
      set next [scan_successors $net $scan_outputs]
      if {[llength $next] == 0} {
        fault chains "$in_port breaks after $last"
        break
      }
      if {[llength $next] > 1} {
        fault chains "$in_port forks after $last into [llength $next] scan inputs"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$last_flop ne "" && [first_stage $last_flop]} { fault chains "$in_port ends on the first stage $last" }
        if {[$object getName] ne $out_port} { fault chains "$in_port ends at [$object getName], expected $out_port" }
        break
      }
      if {$kind eq "partition"} {
        if {$last_flop ne "" && [first_stage $last_flop]} { fault chains "$in_port leaves the top on the first stage $last" }
        set last "[[$object getInst] getName]/[[$object getMTerm] getName]"
        lappend passed $last
        set out_pin [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
        if {$out_pin eq "NULL" || [$out_pin getNet] eq "NULL"} {
          fault chains "$in_port stops inside $last"
          break
        }
        set net [$out_pin getNet]
        set last_flop ""
        continue
      }
      set flop [$object getInst]
      set name [$flop getName]
      if {[dict exists $owner $name]} {
        fault chains "$in_port reaches $name a second time, after [dict get $owner $name]"
        break
      }
      dict set owner $name $in_port
      incr length
      set last $name
      set last_flop $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        fault chains "$in_port stops at $name, whose output is open"
        break
      }
    }
    if {$through ne "" && $through ni $passed} { fault chains "$in_port does not pass $through" }
    lappend lengths $length
    lappend summary "$in_port $length"
  }

  # every flop in exactly one chain, chains balanced
  set missing {}
  foreach inst $flops {
    if {![dict exists $owner [$inst getName]]} { lappend missing [$inst getName] }
  }
  if {[llength $missing]} {
    fault chains "[llength $missing] of [llength $flops] flops are in no chain ([join [lrange $missing 0 2] {, }])"
  }
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set shortest [tcl::mathfunc::min $longest {*}$lengths]
  set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0.0}]
  if {$spread > $chain_balance} {
    fault chains [format "lengths %d to %d differ by %.2f %%, more than %s %%" $shortest $longest $spread $chain_balance]
  }
  puts [format "chains: %s flops, spread %.2f %% (limit %s %%), %d flops" [join $summary {, }] $spread $chain_balance [llength $flops]]
}

# Check the flow's routing layer settings and, when a global route is given,
# every signal net's guides against the top signal layer.
set top_level [routing_level $top_signal_layer]
if {[dict size $routing_settings] == 0} {
  fault routing "no routing layer setting found"
}
dict for {source layers} $routing_settings {
  if {$layers eq ""} {
    fault routing "$source sets no signal routing layers"
    continue
  }
  set top [lindex [split $layers -] end]
  if {[routing_level $top] > $top_level} {
    fault routing "$source routes signals on $layers, above $top_signal_layer"
  }
}
set routing_note "settings [join [dict values $routing_settings] {, }], top $top_signal_layer"
if {[info exists ::env(GROUTE_DB)] && $::env(GROUTE_DB) ne "" && ![file exists $::env(GROUTE_DB)]} {
  fault routing "no global route at $::env(GROUTE_DB)"
} elseif {[info exists ::env(GROUTE_DB)] && $::env(GROUTE_DB) ne ""} {
  set route_db [odb::dbDatabase_create]
  odb::read_db $route_db $::env(GROUTE_DB)
  set guides 0
  set high 0
  foreach net [[[$route_db getChip] getBlock] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      incr guides
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        if {$high == 0} { fault routing "net [$net getName] has a guide on [[$guide getLayer] getName]" }
        incr high
      }
    }
  }
  if {$high > 1} { fault routing "[expr {$high - 1}] more guides lie above $top_signal_layer" }
  if {$guides == 0} { fault routing "$::env(GROUTE_DB) holds no route guides" }
  append routing_note ", $guides guides in $::env(GROUTE_DB), $high above the top"
  odb::dbDatabase_destroy $route_db
} else {
  lappend unchecked guides
  append routing_note ", guides not checked (no global route given)"
}
puts "routing: $routing_note"

# Check the power grid: the straps of each supply net cover every cell row outside
# the keep-outs, a strap counting for the rows whose centre lies within max_gap of its own.
proc span_gaps {low high spans} {
  set gaps {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $low} { lappend gaps [list $low [expr {min($from, $high)}]] }
    set low [expr {max($low, $to)}]
    if {$low >= $high} break
  }
  if {$low < $high} { lappend gaps [list $low $high] }
  return $gaps
}
if {[info exists grid_straps]} {
  lappend checked grid
  set strap_layer_name [dict get $grid_straps layer]
  set strap_layer [$tech findLayer $strap_layer_name]
  set min_width [expr {round([dict get $grid_straps min_width] * $dbu)}]
  set max_gap [expr {round([dict get $grid_straps max_gap] * $dbu)}]
  if {$strap_layer eq "NULL"} {
    fault grid "no layer $strap_layer_name"
  } elseif {[$strap_layer getDirection] ne "HORIZONTAL"} {
    fault grid "$strap_layer_name is [$strap_layer getDirection], the check reads horizontal straps"
  }

  # cut the rows around the keep-outs
  set rows [$block getRows]
  set segments {}
  foreach row $rows {
    set box [$row getBBox]
    set blocked {}
    foreach keepout $keepouts {
      lassign $keepout where xl yl xh yh
      if {$yl < [$box yMax] && [$box yMin] < $yh} { lappend blocked [list $xl $xh] }
    }
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    foreach gap [span_gaps [$box xMin] [$box xMax] $blocked] {
      lappend segments [list [$row getName] $centre {*}$gap]
    }
  }
  if {[llength $rows] == 0} { fault grid "the block holds no cell rows" }

  # collect the straps of each net
  set strap_counts {}
  set straps [dict create]
  foreach net_name [dict get $grid_straps nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fault grid "no net $net_name"
      lappend strap_counts "$net_name no net"
      continue
    }
    set found {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $strap_layer} continue
        if {[$sbox getDX] <= [$sbox getDY] || [$sbox getDY] < $min_width} continue
        lappend found [list [expr {([$sbox yMin] + [$sbox yMax]) / 2.0}] [$sbox xMin] [$sbox xMax]]
      }
    }
    if {[llength $found] == 0} { fault grid "$net_name has no straps on $strap_layer_name" }
    dict set straps $net_name $found
    lappend strap_counts "$net_name [llength $found] straps"
  }

  # find the parts of each row segment that no near strap covers
  set uncovered 0
  foreach segment $segments {
    lassign $segment row_name centre low high
    dict for {net_name found} $straps {
      set spans {}
      foreach strap $found {
        lassign $strap strap_centre from to
        if {abs($strap_centre - $centre) <= $max_gap} { lappend spans [list $from $to] }
      }
      set gaps [span_gaps $low $high $spans]
      if {[llength $gaps] == 0} continue
      if {$uncovered < 3} {
        set ranges [lmap gap [lrange $gaps 0 2] {string cat [um [lindex $gap 0]] .. [um [lindex $gap 1]]}]
        fault grid "$row_name [um $low]..[um $high] um has no $net_name strap over [join $ranges {, }] um"
      }
      incr uncovered
    }
  }
  if {$uncovered > 3} { fault grid "[expr {$uncovered - 3}] more row segments lack a strap of one net" }
  puts "grid: $strap_layer_name [join $strap_counts {, }] over [llength $rows] rows ([llength $segments] segments), $uncovered uncovered"
}

# Check the routed database. Every wire and via of a signal or clock net lies on the
# routed layers, and above them a signal net owns nothing but pad pins and the port
# pins that sit on them.
proc pad_master {master} {
  return [expr {[string match PAD* [$master getType]] || [string match COVER* [$master getType]]}]
}
proc offend {net shape x y} {
  dict lappend ::offenders "net [$net getName]" "$shape at ([um $x], [um $y])"
}
if {![info exists routed_layers]} {
  lappend unchecked "routed wires"
} else {
  lappend checked routed
  set final_path [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : ""}]
  if {$final_path eq "" || ![file exists $final_path]} {
    set missing [expr {$final_path eq "" ? "no routed database given" : "no routed database at $final_path"}]
    fault routed $missing
    puts "routed: $missing"
  } else {
    set final_db [odb::dbDatabase_create]
    odb::read_db $final_db $final_path
    set final_block [[$final_db getChip] getBlock]
    if {[$final_block getName] ne $design} { fault routed "$final_path holds [$final_block getName], not $design" }
    lassign $routed_layers routed_bottom routed_top
    set bottom_level [routing_level $routed_bottom]
    set high_level [routing_level $routed_top]

    # sort the layers and vias against the routed layers
    set inside [dict create]
    set above {}
    set past_top 0
    foreach layer [[$final_db getTech] getLayers] {
      set level [$layer getRoutingLevel]
      dict set inside $layer [expr {$level >= $bottom_level && $level <= $high_level}]
      if {$past_top && [$layer getType] in {ROUTING CUT}} { lappend above $layer }
      if {[$layer getName] eq $routed_top} { set past_top 1 }
    }
    set via_cuts [dict create]
    foreach via [concat [[$final_db getTech] getVias] [$final_block getVias]] {
      set cut ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { set cut [$box getTechLayer] }
      }
      set level_ok [expr {[[$via getBottomLayer] getRoutingLevel] >= $bottom_level \
        && [[$via getTopLayer] getRoutingLevel] <= $high_level}]
      dict set via_cuts $via [list $cut $level_ok]
    }

    # decode every signal and clock wire
    set opcode_kinds [dict create \
      $odb::dbWireDecoder_PATH path $odb::dbWireDecoder_JUNCTION branch \
      $odb::dbWireDecoder_SHORT branch $odb::dbWireDecoder_VWIRE branch \
      $odb::dbWireDecoder_POINT point $odb::dbWireDecoder_POINT_EXT point \
      $odb::dbWireDecoder_RECT rect $odb::dbWireDecoder_VIA via $odb::dbWireDecoder_TECH_VIA tech_via]
    set decoder [odb::dbWireDecoder]
    set segment_count [dict create]
    set via_count [dict create]
    set offenders [dict create]
    set nets_checked 0
    set wired 0
    set special_shapes 0
    set patches 0
    foreach net [$final_block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      incr nets_checked
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        incr wired
        $decoder begin $wire
        set started 0
        set x 0
        set y 0
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
          if {![dict exists $opcode_kinds $opcode]} continue
          switch [dict get $opcode_kinds $opcode] {
            path { set started 0 }
            branch { set started 1 }
            point {
              set from [list $x $y]
              lassign [$decoder getPoint] x y
              if {$started} {
                set layer [$decoder getLayer]
                dict incr segment_count $layer
                if {![dict get $inside $layer]} { offend $net "a [$layer getName] segment" {*}$from }
              }
              set started 1
            }
            rect {
              set layer [$decoder getLayer]
              dict incr segment_count $layer
              incr patches
              if {![dict get $inside $layer]} { offend $net "a [$layer getName] patch" $x $y }
            }
            via - tech_via {
              set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
              lassign [dict get $via_cuts $via] cut level_ok
              dict incr via_count $cut
              if {!$level_ok} { offend $net "a [$via getName] via" $x $y }
            }
          }
        }
      }

      # Signal nets can be special too (the pad nets are), so their special
      # wires are read as well.
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          incr special_shapes
          if {[$sbox isVia]} {
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            lassign [dict get $via_cuts $via] cut level_ok
            dict incr via_count $cut
            if {!$level_ok} { offend $net "a special [$via getName] via" [$sbox xMin] [$sbox yMin] }
          } else {
            set layer [$sbox getTechLayer]
            dict incr segment_count $layer
            if {![dict get $inside $layer]} { offend $net "a special [$layer getName] wire" [$sbox xMin] [$sbox yMin] }
          }
        }
      }
    }

    # port pins above the routed layers sit on a pad pin of their own net
    set pad_pins 0
    foreach bterm [$final_block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set net [$bterm getNet]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ni $above} continue
          set on_pad 0
          foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
            if {![pad_master [[$iterm getInst] getMaster]]} continue
            foreach geometry [$iterm getGeometries] {
              lassign $geometry pin_layer rect
              if {$pin_layer eq $layer && [$rect xMin] <= [$box xMin] && [$rect yMin] <= [$box yMin] \
                  && [$rect xMax] >= [$box xMax] && [$rect yMax] >= [$box yMax]} { set on_pad 1 }
            }
          }
          if {$on_pad} {
            incr pad_pins
          } else {
            dict lappend offenders "port [$bterm getName]" "a [$layer getName] pin off its pad at ([um [$box xMin]], [um [$box yMin]])"
          }
        }
      }
    }

    # no other cell brings a signal pin above the routed layers
    set high_pins [dict create]
    set cell_pins 0
    foreach lib [$final_db getLibs] {
      foreach master [$lib getMasters] {
        if {[pad_master $master]} continue
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              if {[$box getTechLayer] in $above} { dict set high_pins "$master [$mterm getName]" [[$box getTechLayer] getName] }
            }
          }
        }
      }
    }
    if {[dict size $high_pins]} {
      foreach inst [$final_block getInsts] {
        foreach iterm [$inst getITerms] {
          set key "[$inst getMaster] [[$iterm getMTerm] getName]"
          if {![dict exists $high_pins $key] || [$iterm getNet] eq "NULL"} continue
          if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
          incr cell_pins
          set box [$inst getBBox]
          offend [$iterm getNet] "the [dict get $high_pins $key] pin [$inst getName]/[[$iterm getMTerm] getName]" [$box xMin] [$box yMin]
        }
      }
    }

    # counts, offenders and faults
    set segments [tcl::mathop::+ 0 {*}[dict values $segment_count]]
    set vias [tcl::mathop::+ 0 {*}[dict values $via_count]]
    set above_counts {}
    foreach layer $above {
      if {[$layer getType] eq "CUT"} {
        lappend above_counts "[$layer getName] [expr {[dict exists $via_count $layer] ? [dict get $via_count $layer] : 0}] vias"
      } else {
        lappend above_counts "[$layer getName] [expr {[dict exists $segment_count $layer] ? [dict get $segment_count $layer] : 0}] segments"
      }
    }
    set by_layer {}
    foreach layer [[$final_db getTech] getLayers] {
      foreach {counts unit} [list $segment_count segments $via_count vias] {
        if {[dict exists $counts $layer]} { lappend by_layer "[$layer getName] [dict get $counts $layer] $unit" }
      }
    }
    puts "routed: $nets_checked signal and clock nets in $final_path, $wired with wires, $segments segments ($patches of them patches), $vias vias, $special_shapes special shapes"
    puts "routed: [join $by_layer {, }]"
    puts "routed: above $routed_top [join $above_counts {, }]; $pad_pins port pins on their pads, $cell_pins other cell pins"
    set listed 0
    dict for {name shapes} $offenders {
      if {[incr listed] <= 20} { puts "routed: $name has [join [lrange $shapes 0 2] {, }][expr {[llength $shapes] > 3 ? " and [expr {[llength $shapes] - 3}] more" : ""}]" }
      fault routed "$name has [lindex $shapes 0][expr {[llength $shapes] > 1 ? " and [expr {[llength $shapes] - 1}] more shapes" : ""}]"
    }
    if {$listed > 20} { puts "routed: [expr {$listed - 20}] more offenders" }
    if {$segments == 0} { fault routed "$final_path holds no signal wires" }
  }
}

# one line per violated target, then the summary
set violated {}
foreach target $checked {
  if {![dict exists $faults $target]} continue
  set messages [dict get $faults $target]
  set line [join [lrange $messages 0 2] "; "]
  if {[llength $messages] > 3} { append line " (and [expr {[llength $messages] - 3}] more)" }
  puts "FAIL $target: $line"
  lappend violated $target
}
set notes [expr {[llength $unchecked] ? ", not checked: [join $unchecked {, }]" : ""}]
if {[llength $violated]} {
  puts "check: $design violated [llength $violated] of [llength $checked] targets ([join $violated {, }])$notes"
  exit 1
}
puts "check: $design met all [llength $checked] targets$notes"
