# Chip scan flop swap

source flow/chip/setup.tcl
source flow/common/scan_chains.tcl

load_chip_stage $build/2_floorplan.odb

# Find the scan enable behind its pad
set block [ord::get_db_block]
set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$enable_net eq "NULL"} {
    stop "the scan_en pad drives no net"
}

# Swap before the power grid
# OpenROAD's own scan_replace crashes on this kit after the grid is built.
swap_scan_flops_on $enable_net

write_db $build/2_scan.odb
count_removed $build/2_scan.odb 2_scan
