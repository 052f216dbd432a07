# BANK CLOCK ARRIVAL ON THE ROUTED TREE
# Each bank takes its clock through a read gate and a write gate fed by a
# buffer of their own, placed at the clock tree stage from estimates, which
# price the wire and the bank's 50 fF low. Here each bank's arrival at the
# slow corner is compared with the mean arrival of the registers that launch
# its write data, and delay buffers go in front of both gates' clock pins
# until the bank takes its edge about bank_lead ahead of them, which eases
# the 50 ps hold at its inputs within the skew limit. The nets that change
# are routed again.
# Expects timing annotated with extracted wires.
source $::env(FRA_ROOT)/flow/scripts/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set bank_lead 10.0
set tolerance 6.0
set most_buffers 10

proc bank_arrival {bank} {
    scene_arrival [get_pins "[$bank getName]/rclk"] slow core_clk
}

set changed {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    # The clock pins of the bank's two gates
    set pins {}
    foreach name {rclk wclk} {
        set gate [[net_driver [[$bank findITerm $name] getNet]] getInst]
        lappend pins [$gate findITerm CLK]
    }
    set launch {}
    foreach iterm [$bank getITerms] {
        if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
            lappend launch {*}[launch_registers $iterm]
        }
    }
    if {![llength $launch]} {
        error "bank clock: no registers launch the write data of [$bank getName]"
    }
    set count [llength [lsort -unique $launch]]
    set launch_pins [lmap inst [lsort -unique $launch] { iterm_pin [$inst findITerm CLK] }]
    set target [expr {[mean_arrival $launch_pins slow core_clk] - $bank_lead}]
    set before [bank_arrival $bank]

    # One buffer at a time between the bank buffer and the gates, beside them
    set added 0
    while {[bank_arrival $bank] < $target - $tolerance && $added < $most_buffers} {
        incr added
        # The buffer and its net take different names, which extraction
        # and the netlist's readers need.
        set name "[string map {. _} [$bank getName]]_clock_delay_$added"
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set source [[lindex $pins 0] getNet]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        set here [[lindex $pins 0] getBBox]
        $buffer setLocation [expr {[$here xMin] - round(4.0 * $dbu)}] [expr {[$here yMin] - round(0.54 * $added * $dbu)}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        dict set changed [$source getName] 1
        dict set changed ${name}_net 1
    }
    puts [format "bank clock: %s at %.1f ps, target %.1f (%d write registers), %d buffers added, now %.1f ps" \
        [$bank getName] $before $target $count $added [bank_arrival $bank]]
}

# The register port's scan_clk delay, matched again on the routed tree
foreach name [match_register_port_shift 0] {
    dict set changed $name 1
}

# ROUTING OF THE CHANGED NETS
if {[dict size $changed]} {
    detailed_placement
    global_route -start_incremental
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route
}
