# TEST CONTROL NETS
# scan_en and test_mode are held by case analysis in both mode scenes, so the
# repairs leave their nets unbuffered, though they reach every scan flop,
# clock gate and clock mux. One electrical repair that takes in the ports
# under case analysis buffers them here, ahead of setup repair and the clock
# tree, and their buffers are then kept from later repairs.
# The flow sources this file inside a procedure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION PINS
# The electrical repair leaves the partitions' pins, up to 400 um from the
# ports, on the port buffer's net, so each port's partition pins hang on a chain
# along the strip's south edge, one buffer above each pin, from the west,
# where the test ports are.
foreach port {scan_en test_mode} {
    # The port's buffer drives the net that the pins are on.
    set net [[$block findBTerm $port] getNet]
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$inst getMaster] getName] eq "fra_phy" && [regexp {(\d)} [$inst getName] -> lane]} {
                dict set pins $lane $iterm
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set net [[$inst findITerm Y] getNet]
                lappend pending $net
            }
        }
    }
    if {[dict size $pins] != 8} {
        error "test nets: found [dict size $pins] partition $port pins, not 8"
    }
    set input [[lindex [dict values $pins] 0] getNet]
    foreach lane [lsort -integer [dict keys $pins]] {
        set iterm [dict get $pins $lane]
        set box [$iterm getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${port}_lane_$lane]
        set output [odb::dbNet_create $block ${port}_lane_${lane}_out]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        $buffer setLocation [$box xMin] [expr {[$box yMax] + round(5.0 * $dbu)}]
        $buffer setPlacementStatus PLACED
        set input $output
    }
}

repair_design -case_ports
detailed_placement

set kept 0
foreach port {scan_en test_mode} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
}
puts "test nets: $kept buffers kept on scan_en and test_mode"
