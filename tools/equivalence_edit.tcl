# Placed netlist without taps after an edit script, for the bad cases of the
# equivalence check
read_db $::env(DB)
source $::env(EDIT)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
