# Synthesis
yosys -import

set top $::env(TOP)
set liberty $::env(LIBERTY)
set dont_use_args {}
set dont_use_file [open $::env(DONT_USE)]
foreach cell [split [read $dont_use_file] "\n"] {
  if {$cell ne "" && ![string match "#*" $cell]} { lappend dont_use_args -dont_use $cell }
}
close $dont_use_file

# read cells and macros as black boxes
set macro_libs [expr {[info exists ::env(BLACKBOX_LIBS)] ? $::env(BLACKBOX_LIBS) : ""}]
read_liberty -lib -ignore_miss_func $liberty
foreach macro_lib $macro_libs {
  read_liberty -lib -ignore_miss_func $macro_lib
}

# read RTL
read_verilog -defer {*}$::env(RTL_FILES)
set parameters {}
if {[info exists ::env(TOP_PARAMETERS)]} {
  foreach {name value} $::env(TOP_PARAMETERS) { lappend parameters -chparam $name $value }
}
hierarchy -check -top $top {*}$parameters

# Keep every register where KEEP_REGISTERS is set
# Synthesis merges registers with equal inputs, such as the per-tile copies placed beside
# each tile, so that one flop would serve the whole die.
if {[info exists ::env(KEEP_REGISTERS)] && $::env(KEEP_REGISTERS)} {
  yosys proc
  setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$aldff t:\$dffsr
  tee -o $::env(SYNTH_REPORTS)/synth_keep.txt select -count t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$aldff t:\$dffsr
}

# Elaborate with hierarchy, then flatten, so that the cell, pair and column
# modules of the array optimize across their boundaries.
synth -top $top -run :fine
tee -o $::env(SYNTH_REPORTS)/hierarchy_stat.txt stat
if {![info exists ::env(FLATTEN)] || $::env(FLATTEN)} {
  flatten
  opt -purge
}

# Map carries to Kogge-Stone trees
# The default ripple carry missed 7.5 ns in the integrator add.
synth -top $top -run fine:check -extra-map +/choices/kogge-stone.v

# keep register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# map flops, then logic for the core clock
dfflibmap -liberty $liberty {*}$dont_use_args
opt
setundef -zero
abc -D $::env(CLOCK_PERIOD_PS) -liberty $liberty {*}$dont_use_args
splitnets
opt_clean -purge

# tie cells and port buffers
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X

# reports
tee -o $::env(SYNTH_REPORTS)/synth_check.txt check -assert -mapped
tee -o $::env(SYNTH_REPORTS)/synth_stat.txt stat -liberty $liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
