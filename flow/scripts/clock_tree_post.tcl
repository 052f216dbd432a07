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

# SCAN CLOCK TO THE PARTITIONS
# In shift, each partition's core side takes scan_clk through the top's
# root mux and the core_clk tree, and its PHY side through its own scan_clk
# pin. The partition is timed with both pins on one edge, so each scan_clk
# pin gets a chain of buffers from the scan_clk port, repeaters spread along
# the way to the partition and then small buffers near its pin until it
# arrives with the core_clk pin, at the slow corner.
global scan_clock_pins
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc clock_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc add_delay_buffer {iterm master index x y} {
    set block [ord::get_db_block]
    set name "[[$iterm getInst] getName]_scan_clock_$index"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

if {[info exists scan_clock_pins]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm scan_clk]
    set root [$port getNet]
    set start [[lindex [$port getBPins] 0] getBBox]
    set start_x [$start xCenter]
    set start_y [expr {[$start yMin] - round(3.0 * $dbu)}]
    set step [expr {round(80.0 * $dbu)}]
    foreach iterm $scan_clock_pins {
        $iterm connect $root
        set end [$iterm getBBox]
        set end_x [$end xCenter]
        set end_y [expr {[$end yMax] + round(2.0 * $dbu)}]
        set across [expr {abs($end_x - $start_x)}]
        set length [expr {$across + abs($start_y - $end_y)}]
        set count [expr {max(2, round(double($length) / $step))}]
        for {set i 1} {$i <= $count} {incr i} {
            set along [expr {double($length) * $i / $count}]
            if {$along <= $across} {
                set x [expr {round($start_x + ($end_x > $start_x ? 1 : -1) * $along)}]
                set y $start_y
            } else {
                set x $end_x
                set y [expr {round($start_y - ($along - $across))}]
            }
            add_delay_buffer $iterm $repeater_master $i $x $y
        }
        set core [[$iterm getInst] findITerm core_clk]
        estimate_parasitics -placement
        set added $count
        while {[clock_arrival $core] - [clock_arrival $iterm] > 22.0 && $added < $count + 20} {
            incr added
            add_delay_buffer $iterm $delay_master $added $end_x [expr {$end_y + round(0.54 * ($added - $count) * $dbu)}]
            estimate_parasitics -placement
        }
        puts [format "scan clock: %s through %d buffers, %.1f ps after its core_clk pin" \
            [[$iterm getInst] getName] $added [expr {[clock_arrival $iterm] - [clock_arrival $core]}]]
    }
    global_connect
    detailed_placement
}

set ::clock_tree_built 1
read_sdc $::env(FRA_SDC_FILE)
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
