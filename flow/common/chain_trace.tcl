# Scan chain trace

# Follow a scan net through pads, buffers and inverters to the next scan inputs
# A scan input is a scan flop's SCD, the D of a flop without one (a retiming flop between
# clocks), a partition's scan_in, or a port named in outputs. Each is returned as its kind
# (flop, partition or port) and its pin.
proc scan_successors {start outputs} {
  set found {}
  set nets [list $start]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $outputs} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list partition $iterm] }
        continue
      }
      if {[$master findMTerm Q] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        set scan_flop [expr {[$master findMTerm SCD] ne "NULL"}]
        if {$pin eq "SCD" || $pin eq "D" && !$scan_flop} { lappend found [list flop $iterm] }
        continue
      }

      # pass through a cell with one input and one output
      set signals [lsearch -all -inline -not -exact [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : ""}}] ""]
      if {[llength $signals] != 2} continue
      set other [$inst findITerm [lindex [lsearch -all -inline -not -exact $signals $pin] 0]]
      if {[$other getIoType] ne "INPUT" && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
    }
  }
  return $found
}
