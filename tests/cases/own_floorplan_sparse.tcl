# Every third logic cell removed, as a partition sized for more cells than it holds,
# past the kept port buffers, which the database refuses to remove
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {[incr index] % 3 == 0} {
        odb::dbInst_destroy $inst
    }
}
