# Cell models for gate simulation

# Build the standard cells from their Liberty functions
# Liberty gives the clock gates no function, so the bench brings its own model of them.
yosys read_liberty -ignore_miss_func $::env(STD_LIBERTY)

# Build the pads from Liberty
# The kit's pad Verilog declares every pin inout, which Verilator rejects on a top-level
# input, so only its fillers and corners are read.
yosys read_verilog -lib $::env(PAD_VERILOG)
yosys read_liberty -overwrite $::env(PAD_LIBERTY)

# Leave the SRAMs and the physical pad cells empty
foreach macro $::env(MACRO_LIBERTY) {
    yosys read_liberty -lib $macro
}
yosys write_verilog -noattr $::env(OUT_DIR)/cells.v
yosys write_verilog -noattr -blackboxes $::env(OUT_DIR)/blackboxes.v
