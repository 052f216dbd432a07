# One gate that the equivalence check must find: the AND, OR, NAND or NOR
# nearest to the data pin of the first PHY data flop, in the FIFO's read
# path, becomes its dual of the same size.
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first {u_phy_out.phy_data[0]$} $name] == 0} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "no register u_phy_out.phy_data\[0\]"
}

# Breadth-first through the fan-in of the data pin, up to the flops
set queue [list [[$flop findITerm D] getNet]]
set seen [dict create]
set gate ""
while {$gate eq "" && [llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(AND2|OR2|NAND2|NOR2)x} $master]} {
            set gate $driver
            break
        }
        if {[regexp {^SDF} $master]} {
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
}
if {$gate eq ""} {
    error "no two-input gate in the fan-in of [$flop getName]"
}

set old [[$gate getMaster] getName]
regexp {^(AND2|OR2|NAND2|NOR2)(.*)$} $old -> function rest
set dual [dict get {AND2 OR2 OR2 AND2 NAND2 NOR2 NOR2 NAND2} $function]
set master [[ord::get_db] findMaster $dual$rest]
if {$master eq "NULL"} {
    error "no cell $dual$rest for [$gate getName]"
}
$gate swapMaster $master
puts "changed [$gate getName] from $old to [$master getName]"
