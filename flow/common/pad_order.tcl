# Pad order of the chip, side by side
read_db $::env(IN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# find each pad's side and position along it
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side south
  set best inf
  foreach {name distance} $distances {
    if {$distance < $best} { set side $name; set best $distance }
  }
  set along [expr {$side in {south north} ? $x : $y}]
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
  }
  lappend pads [list $side [expr {$along / double($dbu)}] [$inst getName] [$master getName] $port]
}
if {[llength $pads] == 0} { error "no pad cells in [$block getName]" }

# write them west to east on the south and north sides, south to north on the others
set handle [open $::env(OUT_CSV) w]
puts $handle "side,position_um,instance,cell,port"
foreach side {north east south west} {
  set count 0
  foreach pad [lsort -real -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad name along inst master port
    puts $handle [format "%s,%.2f,%s,%s,%s" $name $along $inst $master $port]
    incr count
  }
  puts "pads: $side $count"
}
close $handle
