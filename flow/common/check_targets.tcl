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

# Follow a scan path from a net through buffers, inverters and pads to the next
# scan inputs of flops and partitions and to scan output ports. A flop without a scan
# input is a retiming flop between clocks and takes the chain at its D.
proc scan_successors {start} {
  set found {}
  set nets [list $start]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::scan_outputs} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [$master findMTerm Q] ne "NULL"} {
        lappend found [list flop $inst]
        continue
      }
      if {$pin eq "D" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        lappend found [list flop $inst]
        continue
      }
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list partition $iterm] }
        continue
      }
      set signals [lsearch -all -inline -not -exact [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : ""}}] ""]
      if {[llength $signals] != 2} continue
      set other [$inst findITerm [lindex [lsearch -all -inline -not -exact $signals $pin] 0]]
      if {[$other getIoType] ne "INPUT" && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
    }
  }
  return $found
}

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
      set next [scan_successors $net]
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
      set name [$object getName]
      if {[dict exists $owner $name]} {
        fault chains "$in_port reaches $name a second time, after [dict get $owner $name]"
        break
      }
      dict set owner $name $in_port
      incr length
      set last $name
      set last_flop $object
      set net [[$object findITerm Q] getNet]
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
} else {
  lappend unchecked guides
  append routing_note ", guides not checked (no global route given)"
}
puts "routing: $routing_note"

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
