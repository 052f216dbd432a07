# BANK CLOCK ARRIVAL ON THE ROUTED TREE
# Each bank takes its clock from a buffer of its own, placed at the clock
# tree stage from estimates, which price its 50 fF and its wire low, so on
# extracted wires some banks took their edge over 100 ps ahead of the
# registers of their column. Here each bank's arrival at the slow corner is
# compared with the mean arrival of the registers within 30 um of it, and
# delay buffers go in front of its clock pins until it arrives about 20 ps
# ahead of them, which keeps the bank inputs' hold easy and the skew across
# the hierarchy small. The nets that change are routed again.
# Expects timing annotated with extracted wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set lead 20.0
set tolerance 8.0
set most_buffers 10
set near [expr {30.0 * $dbu}]

proc pin_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Register clock pins with their places
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set arrival [pin_arrival $clock]
    if {$arrival eq "" || $arrival < 300.0} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [$box xCenter] [$box yCenter] $arrival]
}

set changed {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set pins [list [$bank findITerm rclk] [$bank findITerm wclk]]
    set box [$bank getBBox]
    set sum 0.0
    set count 0
    foreach register $registers {
        lassign $register x y arrival
        if {$x > [$box xMin] - $near && $x < [$box xMax] + $near &&
            $y > [$box yMin] - $near && $y < [$box yMax] + $near} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "bank clock: no registers near [$bank getName]"
    }
    set target [expr {$sum / $count - $lead}]
    set before [pin_arrival [lindex $pins 0]]

    # One buffer at a time between the bank buffer and the pins, beside them
    set added 0
    while {[pin_arrival [lindex $pins 0]] < $target - $tolerance && $added < $most_buffers} {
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
    puts [format "bank clock: %s at %.1f ps, target %.1f (%d registers near), %d buffers added, now %.1f ps" \
        [$bank getName] $before $target $count $added [pin_arrival [lindex $pins 0]]]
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
