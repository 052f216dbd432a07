# TOP FLOORPLAN
# Partition K sits in column K along the south edge, and bank L in the
# strip above partition L at the east end of its column, with its pin edge
# facing west into the column's logic. Pins follow the columns: lane L's
# ingress above column L, PHY K's ports below partition K, the register
# port and clocks at the north centre, and scan and test at the north-west
# end.
# The flow sources this file inside a procedure.
global channel side_margin south_margin block dbu column partition_width
set channel 5.0
set side_margin 5.4
# Six rows below the partitions, clear of the macro halo, hold the buffers
# of the PHY ports, so that those nets run straight down to the south edge
# and do not climb into the strip and back.
set south_margin 5.4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc snap {value pitch} {
    expr {$pitch * round($value / $pitch)}
}

# The macro placer moves each macro by the least step that puts its pins on
# the routing tracks of their layers, which the router needs.
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# PARTITIONS
# The first digit in an instance's name is its lane.
set partitions {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fra_phy" && [regexp {(\d)} [$inst getName] -> lane]} {
        dict set partitions $lane $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {(\d)} [$inst getName] -> lane]} {
        dict set banks $lane $inst
    }
}
if {[dict size $partitions] != 8 || [dict size $banks] != 8} {
    error "floorplan: found [dict size $partitions] partitions and [dict size $banks] banks, not 8 of each"
}

set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set column [expr {$partition_width + $channel}]

proc column_x {lane} {
    global side_margin column
    expr {$side_margin + $lane * $column}
}

dict for {lane inst} $partitions {
    place_fixed $inst [snap [column_x $lane] 0.054] [snap $south_margin 0.27] R0
}

# BANKS
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set strip_bottom [expr {$south_margin + $partition_height}]
set bank_y [snap [expr {($strip_bottom + $die_height - $bank_height) / 2}] 0.27]
dict for {lane inst} $banks {
    set x [expr {[column_x $lane] + $partition_width - $bank_width - 2.0}]
    place_fixed $inst [snap $x 0.054] $bank_y R0
}

# PINS
proc pin_region {edge from to names} {
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
}

proc bits {name from count} {
    set names {}
    for {set bit $from} {$bit < $from + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set centre [expr {$die_width / 2}]
set centre_half 20.0
set scan_end [expr {[column_x 0] + 0.35 * $partition_width}]

pin_region top [column_x 0] $scan_end \
    [concat scan_clk test_mode scan_en [bits scan_in 0 21] [bits scan_out 0 21]]
pin_region top [expr {$centre - $centre_half}] [expr {$centre + $centre_half}] \
    [concat core_clk core_rst_n reg_clk reg_rst_n reg_req reg_we [bits reg_addr 0 16] [bits reg_wdata 0 32] reg_ack [bits reg_rdata 0 32]]

for {set lane 0} {$lane < 8} {incr lane} {
    set from [expr {[column_x $lane] + 1.0}]
    set to [expr {[column_x $lane] + $partition_width - 1.0}]
    if {$lane == 0} {
        set from [expr {$scan_end + 1.0}]
    }
    if {$to > $centre - $centre_half && $from < $centre - $centre_half} {
        set to [expr {$centre - $centre_half - 1.0}]
    }
    if {$from < $centre + $centre_half && $to > $centre + $centre_half} {
        set from [expr {$centre + $centre_half + 1.0}]
    }
    pin_region top $from $to \
        [concat "ing_valid\[$lane\]" [bits ing_client [expr {5 * $lane}] 5] [bits ing_data [expr {66 * $lane}] 66] "ing_ready\[$lane\]"]

    set from [expr {[column_x $lane] + 1.0}]
    set to [expr {[column_x $lane] + $partition_width - 1.0}]
    pin_region bottom $from $to \
        [concat [bits phy_data$lane 0 33] phy_clk$lane phy_rst_n$lane pcs_ready$lane [bits phy_data$lane 33 33]]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# The placement stage runs the pin placer again; fixed pins stay where they are.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
