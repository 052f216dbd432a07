# AFTER THE TREE
# Nets from a register's clock net up to the root, through buffers alone;
# empty where a gate or mux other than the root's stands in the way
proc clock_path {net} {
    set path {}
    while {$net ne "NULL"} {
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match *clock_mux* [$driver getName]]} {
            return $path
        }
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return $path
}

# Late arrival at the output of a net's driver
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return 0.0
}

# BANK CLOCKS
# Each bank gets a clock buffer of its own beside its pins. A bank's two
# clock pins load 50 fF, which would slow a shared leaf. The buffer is
# driven from the net, above the nearest register that no clock gate drives,
# whose edge comes about 40 ps before that register's. The estimates here
# price the buffer's 50 fF and its wire low, so on extracted parasitics the
# bank then takes its edge some 40 ps ahead of the registers that write it.
# That eases the 50 ps hold at its inputs and stays within the skew limit.
global bank_clock_pins
if {[info exists bank_clock_pins]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bank_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set banks {}
    foreach entry $bank_clock_pins {
        lassign $entry iterm name
        dict lappend banks [[$iterm getInst] getName] $iterm
    }
    dict for {name iterms} $banks {
        set bank [$block findInst $name]
        set here [[lindex $iterms 0] getBBox]
        set best ""
        set distance 0
        foreach inst [$block getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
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
        set target [expr {[driver_arrival [lindex $best 0]] - 40.0}]
        set source [lindex $best 0]
        foreach candidate $best {
            if {abs([driver_arrival $candidate] - $target) < abs([driver_arrival $source] - $target)} {
                set source $candidate
            }
        }
        regexp {(\d)} $name -> lane
        set buffer [odb::dbInst_create $block $bank_buffer bank_clock_buffer_$lane]
        set net [odb::dbNet_create $block bank_clock_$lane]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        $buffer setLocation [expr {[$here xMin] - round(3.0 * $dbu)}] [$here yMin]
        $buffer setPlacementStatus PLACED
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
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
