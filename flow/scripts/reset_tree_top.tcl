# CORE RESET TREE
# core_rst_n runs from the north centre to every partition's core_rst_n pin,
# up to 270 um away. Its buffers are placed here, before the clock tree: one
# beside the pin for the top's own synchronizer, a drop to the middle of the
# strip's south edge, and a chain east and west along that edge with one
# buffer above each partition pin. The nets are then left alone by repair,
# which would otherwise string its own buffers along the way.
# The flow sources this file inside a procedure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_rst_n] getNet]

# Sinks behind the buffers that placement repair put on the net
set sinks {}
set old_buffers {}
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $port_net
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc reset_buffer {name input x y} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# PARTITION PINS
set partition_pins {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "fra_phy" && [regexp {(\d)} [$inst getName] -> lane]} {
        dict set partition_pins $lane $iterm
    }
}
if {[dict size $partition_pins] != 8} {
    error "reset tree: found [dict size $partition_pins] partition core_rst_n pins, not 8"
}

# ROOT AND DROP
set pin [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBBox]
set root [reset_buffer core_reset_root $port_net [$pin xMin] [expr {[$pin yMin] - 3.0 * $dbu}]]
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] ne "fra_phy"} {
        $iterm disconnect
        $iterm connect $root
    }
}
set west [[dict get $partition_pins 3] getBBox]
set east [[dict get $partition_pins 4] getBBox]
set edge_y [expr {[$west yMax] + 4.0 * $dbu}]
set drop [reset_buffer core_reset_drop $root [expr {([$west xMin] + [$east xMin]) / 2}] $edge_y]

# CHAINS EAST AND WEST
foreach lanes {{3 2 1 0} {4 5 6 7}} {
    set input $drop
    foreach lane $lanes {
        set iterm [dict get $partition_pins $lane]
        set box [$iterm getBBox]
        set input [reset_buffer core_reset_lane_$lane $input [$box xMin] $edge_y]
        $iterm disconnect
        $iterm connect $input
    }
}

set tree_nets [list [$port_net getName] [$root getName] [$drop getName]]
foreach lane {0 1 2 3 4 5 6 7} {
    lappend tree_nets core_reset_lane_${lane}_out
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells {core_reset_root core_reset_drop core_reset_lane_*}]
puts "reset tree: [llength $old_buffers] placement buffers removed, [llength $sinks] sinks, 10 buffers placed"

source $::env(FRA_ROOT)/flow/scripts/place_repair.tcl
