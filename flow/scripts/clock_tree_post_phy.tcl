# AFTER THE PARTITION'S TREE
# The chains are ordered by leaf first. Port delays from before the tree are
# then cleared, because a second read of the constraints replaces only the
# edge that each command names, and a minimum delay without the tree's
# reference pin would stay. The constraints are read again so that port
# budgets count from the tree, and timing is repaired against them.
source $::env(FRA_ROOT)/flow/scripts/scan_order.tcl

foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}

set ::clock_tree_built 1
read_sdc $::env(FRA_SDC_FILE)
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
