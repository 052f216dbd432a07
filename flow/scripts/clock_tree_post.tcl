# AFTER THE TREE
# Banks join the leaf net of their nearest register, then the constraints
# are read again so that port budgets count from the built tree, and timing
# is repaired against them.
global bank_clock_pins
if {[info exists bank_clock_pins]} {
    set block [ord::get_db_block]
    foreach entry $bank_clock_pins {
        lassign $entry iterm name
        set bank [$iterm getInst]
        set here [$bank getBBox]
        set best ""
        set distance 0
        foreach inst [$block getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set gap [expr {abs([$box xCenter] - [$here xMin]) + abs([$box yCenter] - [$here yCenter])}]
            if {$best eq "" || $gap < $distance} {
                set best [$clock getNet]
                set distance $gap
            }
        }
        $iterm connect $best
    }
}

# Port delays from before the tree are cleared first. Read again, the
# constraints replace only the edge that each command names, and a minimum
# delay without the tree's reference pin would stay beside the new one.
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}

set ::clock_tree_built 1
read_sdc $::env(FRA_SDC_FILE)
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
