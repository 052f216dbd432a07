# Floorplan and scan faults that the placement check must find: a core-side
# pin moved to the south edge, and a flop cut out of its chain.
place_pin -pin_name {blk_data[0]} -layer M5 -location {10.0 0.0} -pin_size {0.024 0.072}

foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
