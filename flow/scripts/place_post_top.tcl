# AFTER DETAILED PLACEMENT
source $::env(FRA_ROOT)/flow/scripts/reset_tree_top.tcl
source $::env(FRA_ROOT)/flow/scripts/test_nets_top.tcl
