# Netlist from a database

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
