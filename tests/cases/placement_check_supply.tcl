# A cell whose supply pin is left open, which the placement check must find
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
