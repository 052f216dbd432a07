# AFTER THE PARTITION'S TREE
source $::env(FRA_ROOT)/flow/scripts/scan_order_phy.tcl
source $::env(FRA_ROOT)/flow/scripts/clock_tree_post.tcl
