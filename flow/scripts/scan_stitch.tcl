# SCAN CHAINS
# FRA_SCAN_CHAINS lists, for each functional clock port, the chains that its
# flops fill (core_clk:0 phy_clk:1). A clock with several chains is split by
# x into equal parts. Each chain runs in serpentine bands from its scan_in
# bit to its scan_out bit, so that neighbours on the chain are neighbours on
# the die.
# The flow sources this file inside a procedure.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pins are fixed, so the flow skips its own first placement; this one
# gives the flops a place to be ordered by.
global_placement -density [place_density_with_lb_addon]

# Functional clock ports behind a clock pin, through buffers, gates and muxes
proc clock_ports {iterm} {
    set ports {}
    set seen {}
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "POWER" && [[$input getMTerm] getSigType] ne "GROUND"} {
                    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
                        continue
                    }
                    # A clock mux is followed from its functional input only.
                    if {[string match *clock_mux* [$inst getName]] && [[$input getMTerm] getName] ne "A1"} {
                        continue
                    }
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return $ports
}

# Flops by clock port
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set ports [clock_ports [$inst findITerm CLK]]
    foreach plan $::env(FRA_SCAN_CHAINS) {
        lassign [split $plan :] clock chains
        if {$clock in $ports} {
            dict lappend flops $clock $inst
            break
        }
    }
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# Serpentine order in bands of 5.4 um, starting at the band nearest the input
proc serpentine {insts start_y} {
    set band 5.4
    set rows {}
    foreach inst $insts {
        lassign [location $inst] x y
        dict lappend rows [expr {int(floor(abs($y - $start_y) / $band))}] [list $x $inst]
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        foreach item $sorted {
            lappend order [lindex $item 1]
        }
        set east [expr {!$east}]
    }
    return $order
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

# A scan output that the RTL tied off gets the chain's last flop instead.
proc drive_port {bterm net} {
    global block
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[regexp {^TIE} [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

foreach plan $::env(FRA_SCAN_CHAINS) {
    lassign [split $plan :] clock chains
    set chains [split $chains ,]
    if {![dict exists $flops $clock]} {
        error "scan: no flop is clocked from $clock"
    }
    set members [lsort -real -index 0 [lmap inst [dict get $flops $clock] { list [lindex [location $inst] 0] $inst }]]
    set count [llength $chains]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    set part 0
    foreach chain $chains {
        set slice [lmap item [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] { lindex $item 1 }]
        set input [port_net "scan_in\[$chain\]"]
        set output [port_net "scan_out\[$chain\]"]
        set start_y [expr {double([[$input getBBox] yCenter]) / $dbu}]
        set order [serpentine $slice $start_y]

        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $input connect $previous
        }
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_qn"]
                [$flop findITerm QN] connect $previous
            }
        }
        drive_port $output $previous
        puts "scan: chain $chain on $clock, [llength $order] flops"
        incr part
    }
}
