# Corner parasitics

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
# one through the SPEF's unit, so every slow or fast session reads a copy with that unit.
array set spef_cap_scale {slow 1.12 typ 1 fast 0.88}

# write a copy of a nominal SPEF at a corner's scale, beside it or to a path
# The copy is renamed into place, so that sessions side by side never read a part.
proc corner_spef_copy {spef corner {scaled ""}} {
  if {![info exists ::spef_cap_scale($corner)]} { error "no capacitance scale for corner $corner" }
  if {$scaled eq ""} { set scaled [file rootname $spef]_${corner}_scaled.spef }
  set input [open $spef]
  set output [open $scaled.[pid] w]
  set replaced 0
  while {[gets $input line] >= 0} {
    if {!$replaced && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      if {$value ne "1" || $unit ne "PF"} {
        close $input
        close $output
        file delete $scaled.[pid]
        error "$spef has the capacitance unit $value $unit, not the nominal 1 PF"
      }
      set line "*C_UNIT $::spef_cap_scale($corner) PF"
      set replaced 1
    }
    puts $output $line
    if {[string match "*D_NET*" $line]} {
      fcopy $input $output
      break
    }
  }
  close $input
  close $output
  if {!$replaced} {
    file delete $scaled.[pid]
    error "$spef has no capacitance unit ahead of its first net"
  }
  file rename -force $scaled.[pid] $scaled
  return $scaled
}

# read a nominal SPEF at a corner's scale
proc read_corner_spef {spef corner {corner_args {}}} {
  read_spef {*}$corner_args [corner_spef_copy $spef $corner]
}
