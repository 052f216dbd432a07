# Every other logic cell swapped to its SLVT twin, past the kept port and
# reset buffers, which the database refuses to swap
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem]} {
        continue
    }
    if {[incr index] % 2 == 0} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}
