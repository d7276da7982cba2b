# Pin diodes back on the port nets

# buffer_ports moves every load of an input port, the pin's diode too, behind the new
# buffer. Connect each pin diode to its port's net again, and free both nets' wiring.
set moved 0
foreach inst [$block getInsts] {
  if {![string match pin_diode_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  set port_net NULL
  foreach bterm [$block getBTerms] {
    if {"pin_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]" eq [$inst getName]} { set port_net [$bterm getNet] }
  }
  if {$port_net eq "NULL" || $net eq "NULL" || [$net getName] eq [$port_net getName]} continue
  $iterm disconnect
  $iterm connect $port_net
  foreach wired [list $net $port_net] {
    if {[$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
  }
  incr moved
}
puts "antenna: $moved pin diodes back on their port nets"
