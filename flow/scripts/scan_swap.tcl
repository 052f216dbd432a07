# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, under its own
# name, with SE on scan_en. SI stays open until the chains are stitched by
# location after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        continue
    }
    set name [$flop getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
