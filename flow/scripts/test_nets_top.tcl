# TEST CONTROL NETS
# scan_en and test_mode are held by case analysis in both mode scenes, so the
# repairs leave their nets unbuffered, though they reach every scan flop,
# clock gate and clock mux. One electrical repair that takes in the ports
# under case analysis buffers them here, ahead of setup repair and the clock
# tree, and their buffers are then kept from later repairs.
# The flow sources this file inside a procedure.
set block [ord::get_db_block]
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
