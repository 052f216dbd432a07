# Netlist and placement-estimated parasitics of a level's stage, in place of
# the final views until the level is routed
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
read_db $::env(DB)
read_libraries slow
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
