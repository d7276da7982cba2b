# Faulty routed chip databases for the target check

# The copies never go next to the routed chip, whose folder the check only reads.
if {[file normalize $::env(OUT_DIR)] eq [file normalize [file dirname $::env(IN_DB)]]} {
  puts "faults: $::env(OUT_DIR) holds $::env(IN_DB)"
  exit 1
}

proc load_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(IN_DB)
  return $db
}

proc save_copy {db name} {
  set path $::env(OUT_DIR)/chip_$name.odb
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  puts "faults: wrote $path"
}

proc um {block value} {
  return [format %.2f [expr {$value / double([$block getDbUnitsPerMicron])}]]
}

# add a 20 um TopMetal2 segment to the routed signal net halfway through the block
set db [load_copy]
set block [[$db getChip] getBlock]
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { lappend routed $net }
}
if {[llength $routed] == 0} {
  puts "faults: no routed signal net in $::env(IN_DB)"
  exit 1
}
set net [lindex $routed [expr {[llength $routed] / 2}]]
set wire [$net getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT} {
  if {$opcode == $odb::dbWireDecoder_END_DECODE} {
    puts "faults: [$net getName] has no wire point"
    exit 1
  }
}
lassign [$decoder getPoint] x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[$db getTech] findLayer TopMetal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "faults: net [$net getName] has a TopMetal2 segment from ([um $block $x], [um $block $y])"
save_copy $db wire_topmetal2

# move the clk_core port pin 100 um into the die, off its bond pad
set db [load_copy]
set block [[$db getChip] getBlock]
set bterm [$block findBTerm clk_core]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set shift [expr {100 * [$block getDbUnitsPerMicron]}]
odb::dbBox_create $bpin $layer $x_low [expr {$y_low - $shift}] $x_high [expr {$y_high - $shift}]
$bpin setPlacementStatus FIRM
puts "faults: port clk_core has its [$layer getName] pin at ([um $block $x_low], [um $block [expr {$y_low - $shift}]])"
save_copy $db pin_off_pad
