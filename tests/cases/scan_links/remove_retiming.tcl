# Scan link without its retiming flop

# Take the first retiming flop of the chip, or the one named in RETIMING_FLOP
read_db $::env(IN_DB)
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    if {[regexp {^scan_retiming_([0-9]+)$} [$inst getName] -> index]} { lappend candidates [list $index $inst] }
}
if {[llength $candidates] == 0} {
    puts "remove_retiming: $::env(IN_DB) holds no retiming flop"
    exit 1
}
set flop [lindex [lsort -integer -index 0 $candidates] 0 1]
if {[info exists ::env(RETIMING_FLOP)] && $::env(RETIMING_FLOP) ne ""} {
    set flop [$block findInst $::env(RETIMING_FLOP)]
    if {$flop eq "NULL"} {
        puts "remove_retiming: no instance $::env(RETIMING_FLOP)"
        exit 1
    }
}

# Find the launching flop and the scan inputs behind the retiming flop
set data_net [[$flop findITerm D] getNet]
set output_net [[$flop findITerm Q] getNet]
# Walk back through buffers that repair put on the link, to the flop that launches it
set launch ""
set net $data_net
for {set hops 0} {$hops < 20 && $launch eq ""} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]] && $input ne "NULL"} {
        set net [$input getNet]
    } else {
        set launch [$driver getName]
    }
}
set loads {}
foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $flop} { lappend loads $iterm }
}
puts "remove_retiming: [$flop getName] after $launch feeds [join [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"

# Join the launching flop straight to those inputs and drop the flop with its tie
set tie_net [[$flop findITerm RESET_B] getNet]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $data_net
}
odb::dbInst_destroy $flop
odb::dbNet_destroy $output_net
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

write_db $::env(OUT_DB)
puts "remove_retiming: wrote $::env(OUT_DB)"
