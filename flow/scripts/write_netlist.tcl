# Netlist of a placed level without its tap cells, for the equivalence check
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
