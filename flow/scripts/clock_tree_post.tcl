# AFTER THE TREE
source $::env(FRA_ROOT)/flow/scripts/clock_procs.tcl

# The partition branches, which stand before the tree, take the trunk layers
# now that the tree builder has given them its double-spacing rule.
source $::env(FRA_ROOT)/tools/clock_routing.tcl

# Nets from a register's clock net up to the root, through buffers alone;
# empty where a gate or mux other than the root's stands in the way
proc clock_path {net} {
    set path {}
    while {$net ne "NULL"} {
        lappend path $net
        set driver [net_driver $net]
        if {$driver eq "" || [string match *clock_mux* [[$driver getInst] getName]]} {
            return $path
        }
        if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $path
}

proc driver_arrival {net} {
    scene_arrival [iterm_pin [net_driver $net]] slow core_clk
}

# BANK CLOCKS
# Each bank's two clock gates get a clock buffer of their own, driven from
# a net on the path up the tree of the nearest register that no clock gate
# drives, at the point where the bank takes its edge bank_lead ahead of the
# registers that launch its write data, at SS. Estimates here price the
# wire and the bank's pins low, so the lead is larger than the one that the
# routed stage then sets with delay buffers, which eases the bank's 50 ps
# input hold within the skew limit.
global bank_clock_pins
set bank_lead 25.0
if {[info exists bank_clock_pins]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set banks {}
    foreach entry $bank_clock_pins {
        lassign $entry iterm name
        dict lappend banks $name $iterm
    }
    dict for {name iterms} $banks {
        set bank [$block findInst $name]
        set launch {}
        foreach iterm [$bank getITerms] {
            if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
                lappend launch {*}[launch_registers $iterm]
            }
        }
        if {![llength $launch]} {
            error "bank clock: no registers launch the write data of $name"
        }
        set launch_pins [lmap inst [lsort -unique $launch] { iterm_pin [$inst findITerm CLK] }]
        set target [expr {[mean_arrival $launch_pins slow core_clk] - $bank_lead}]

        set here [[lindex $iterms 0] getBBox]
        set best ""
        set distance 0
        foreach inst [$block getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock] ||
                [regexp {^ICG} [[$inst getMaster] getName]]} {
                continue
            }
            set box [$inst getBBox]
            set gap [expr {abs([$box xCenter] - [$here xCenter]) + abs([$box yCenter] - [$here yCenter])}]
            if {$best ne "" && $gap >= $distance} {
                continue
            }
            # Only a register with buffers alone between it and the root,
            # never one behind a clock gate
            set path [clock_path [$clock getNet]]
            if {[llength $path]} {
                set best $path
                set distance $gap
            }
        }
        # First the net whose edge, with the buffer and the gate, comes
        # nearest the target
        set index 0
        for {set i 0} {$i < [llength $best]} {incr i} {
            if {abs([driver_arrival [lindex $best $i]] + 55.0 - $target) <
                abs([driver_arrival [lindex $best $index]] + 55.0 - $target)} {
                set index $i
            }
        }
        regexp {(\d)} $name -> lane
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] bank_clock_buffer_$lane]
        set net [odb::dbNet_create $block bank_clock_$lane]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        $buffer setPlacementStatus PLACED
        set ::bank_pin [get_pins $name/rclk]
        set before [driver_arrival [lindex $best 0]]
        set after [tune_tap $buffer $best $index {scene_arrival $::bank_pin slow core_clk} $target 6.0 \
            {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}]
        puts [format "bank clock: %s at %.1f ps at SS, target %.1f, %d write registers" $name $after $target \
            [llength $launch_pins]]
    }
    global_connect
    detailed_placement
}

# SCAN ORDER AND CONSTRAINTS
# The chains are ordered by leaf, so that neighbours on a chain share their
# clock path and need no hold buffers for its derates. Both modes' constraints
# are then read again, so that port budgets count from the tree.
source $::env(FRA_ROOT)/flow/scripts/scan_order.tcl

set ::clock_tree_built 1
read_modes

# Early taps for the ingress capture registers and the shift-mode delay of
# the register port, then the constraints again, so that port budgets count
# from the final tree
source $::env(FRA_ROOT)/flow/scripts/clock_taps_top.tcl
read_modes
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
# Routing took 30 to 40 ps from the long paths between the demand table and
# the queue pointers, which the routed repair could not all win back, so
# setup is repaired here with that much in hand.
repair_timing -setup_margin 30 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
