# Faulty tile databases for the target check

proc load_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(IN_DB)
  return $db
}

proc save_copy {db name} {
  set path $::env(OUT_DIR)/tile_$name.odb
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  puts "faults: wrote $path"
}

proc srams {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found [list [[$inst getBBox] yMin] $inst] }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# turn the lower SRAM upright, keeping its corner
set db [load_copy]
set block [[$db getChip] getBlock]
set lower [lindex [srams $block] 0]
set box [$lower getBBox]
set corner [list [$box xMin] [$box yMin]]
$lower setPlacementStatus PLACED
$lower setOrient R0
$lower setLocation {*}$corner
$lower setPlacementStatus FIRM
save_copy $db sram_r0

# move rd_en to the middle of the north edge
set db [load_copy]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set bterm [$block findBTerm rd_en]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {[$die yMax] - 1000}] [expr {$x + 100}] [$die yMax]
$bpin setPlacementStatus PLACED
save_copy $db pin_north

# cut the scan input of a flop halfway through the netlist
set db [load_copy]
set block [[$db getChip] getBlock]
set stitched {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} { lappend stitched $scan_input }
}
set cut [lindex $stitched [expr {[llength $stitched] / 2}]]
puts "faults: cut the scan input of [[$cut getInst] getName]"
$cut disconnect
save_copy $db chain_broken

# Make the last flop of chain 0 a synchronizer first stage: rename it and let
# it drive the data input of another flop.
set db [load_copy]
set block [[$db getChip] getBlock]
set net [[$block findBTerm {scan_out[0]}] getNet]
set last ""
while {$last eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "scan_out\[0\] has no driver" }
  set inst [$driver getInst]
  if {[$inst findITerm SCD] ne "NULL"} {
    set last $inst
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
foreach inst [$block getInsts] {
  if {$inst ne $last && [$inst findITerm SCD] ne "NULL"} {
    set second $inst
    break
  }
}
$last rename u_fault_sync.meta_reg
[$second findITerm D] disconnect
[$second findITerm D] connect [[$last findITerm Q] getNet]
puts "faults: [$last getName] now feeds [$second getName]"
save_copy $db chain_meta_end

# move a cell into the halo west of the lower SRAM
set db [load_copy]
set block [[$db getChip] getBlock]
set box [[lindex [srams $block] 0] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst findITerm SCD] eq "NULL"} {
    $inst setLocation [expr {[$box xMin] - 3 * [$block getDbUnitsPerMicron]}] [expr {[$box yMin] + 20 * [$block getDbUnitsPerMicron]}]
    puts "faults: moved [$inst getName] into the halo"
    break
  }
}
save_copy $db halo_cell

# give a signal net a route guide on TopMetal1
set db [load_copy]
set block [[$db getChip] getBlock]
set net [[$block findBTerm rd_en] getNet]
set layer [[$db getTech] findLayer TopMetal1]
odb::dbGuide_create $net $layer $layer [odb::new_Rect 0 0 20000 20000] 0
save_copy $db guide_topmetal1

# remove the Metal5 straps of the cell grid, west of the SRAMs
set db [load_copy]
set block [[$db getChip] getBlock]
set west [[[lindex [srams $block] 0] getBBox] xMin]
set layer [[$db getTech] findLayer Metal5]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
      if {[$sbox getDY] <= [$block getDbUnitsPerMicron] || [$sbox xMin] >= $west} continue
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "faults: removed $removed Metal5 straps"
save_copy $db no_metal5_straps
