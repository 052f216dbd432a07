# PARTITION PINS
# Core-side ports face the top's strip on the north edge, and the PHY ports
# face the package on the south edge. Each group takes a share of its edge,
# given as fractions of the width from the west.
proc pin_group {edge from to patterns} {
    set block [ord::get_db_block]
    set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set region [format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]]
    set_io_pin_constraint -region $region -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
}

# NORTH, WEST TO EAST
pin_group top 0.02 0.08 {test_mode scan_en scan_in* scan_out*}
pin_group top 0.08 0.45 {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
pin_group top 0.47 0.51 {core_clk core_rst_n}
pin_group top 0.52 0.58 {dmd_valid dmd_client* dmd_table part_ready}
pin_group top 0.59 0.98 {blk_valid blk_kind* blk_data*}

# SOUTH, WEST TO EAST
# The PHY word is split around the clock so that phy_clk enters at the centre.
set low_bits {}
set high_bits {}
for {set bit 0} {$bit < 66} {incr bit} {
    if {$bit < 33} {
        lappend low_bits "phy_data\[$bit\]"
    } else {
        lappend high_bits "phy_data\[$bit\]"
    }
}
pin_group bottom 0.02 0.46 $low_bits
pin_group bottom 0.47 0.53 {phy_clk phy_rst_n pcs_ready}
pin_group bottom 0.54 0.98 $high_bits

# Pins stand three tracks apart. At two, the router's short M4 jogs between
# neighbouring pins at the edge broke the end-of-line and minimum-area rules.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

# The placement stage runs the pin placer again; fixed pins stay where they are.
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
