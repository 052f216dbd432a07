# SCAN ORDER BY CLOCK LEAF
# Each chain is ordered again once the tree stands, at both levels. The flops of one leaf
# follow each other, so that their links see no skew, and the leaves come in
# falling order of clock arrival, so that a link between two leaves never
# captures later than it launches by more than a few ps. Inside a group of
# leaves of about equal arrival the order keeps the wires short.
# The flow sources this file inside a procedure.
# The procedures below read these as globals; the caller may hold locals of
# the same names.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set arrival_bin 4e-12

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

# The next chain member behind a net, through buffers and inverters: the SI pin of a flop
# or the scan output port
proc next_link {net output} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $output} {
                return [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm]
            }
            if {[is_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    error "scan: chain to $output is broken at net [$net getName]"
}

# Whether a scan input reaches a partition's scan input through buffers.
# Only the chain's head is looked at: a flop's output that feeds a
# partition's functional pin must never end a chain, or the rewiring of the
# chain's tail would move that pin onto another flop.
proc feeds_partition {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                return 1
            }
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return 0
}

# Buffers and inverters left without loads once the old links are gone
proc remove_idle_buffers {} {
    global block
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_buffer $inst] || [$inst isFixed]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [llength [$out getBTerms]] || [llength [$out getITerms]] > 1} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            set again 1
        }
    }
    return $removed
}

# Clock arrival at every register
set arrival {}
foreach pin [all_registers -clock_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    dict set arrival [string range $name 0 [expr {[string last / $name] - 1}]] [get_property $pin arrival_max_rise]
}

# Nearest neighbour order of items {name x y}, starting near x y
proc nearest_order {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set distance Inf
        set index 0
        foreach item $items {
            lassign $item name ix iy
            set gap [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$gap < $distance} {
                set distance $gap
                set best $index
            }
            incr index
        }
        lassign [lindex $items $best] name x y
        lappend order $name
        set items [lreplace $items $best $best]
    }
    return $order
}

set chain 0
while {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set output "scan_out\[$chain\]"

    # A partition's chain runs from its own scan ports and is ordered in the
    # partition, so it is left as it is.
    if {[feeds_partition [$input getNet]]} {
        incr chain
        continue
    }

    # Present chain
    set flops {}
    lassign [next_link [$input getNet] $output] kind link
    set head [$link getNet]
    while {$kind eq "flop"} {
        set flop [$link getInst]
        lappend flops $flop
        lassign [next_link [[$flop findITerm QN] getNet] $output] kind link
    }
    set tail $link

    # Leaves with their mean arrival and centre
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum 0.0
        set sx 0.0
        set sy 0.0
        foreach flop $members {
            set sum [expr {$sum + [dict get $arrival [string map {\\ ""} [$flop getName]]]}]
            lassign [location $flop] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength $members]
        lappend groups [list $leaf [expr {$sum / $count}] [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    set groups [lsort -real -decreasing -index 1 $groups]

    # Leaves by arrival bins, nearest first inside a bin, flops nearest first
    # inside a leaf
    lassign [location [lindex $flops 0]] x y
    set order {}
    while {[llength $groups]} {
        set top [lindex $groups 0 1]
        set bin {}
        while {[llength $groups] && [lindex $groups 0 1] > $top - $arrival_bin} {
            lassign [lindex $groups 0] leaf time gx gy
            lappend bin [list $leaf $gx $gy]
            set groups [lrange $groups 1 end]
        }
        foreach leaf [nearest_order $bin $x $y] {
            set items [lmap flop [dict get $leaves $leaf] { list $flop {*}[location $flop] }]
            foreach flop [nearest_order $items $x $y] {
                lappend order $flop
                lassign [location $flop] x y
            }
        }
    }

    # A chain must not end on a synchronizer's first stage. The database
    # keeps the brackets of a name escaped.
    set last [lindex $order end]
    if {[string match {*stage\[0\]*} [string map {\\ ""} [$last getName]]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set other [lindex $order $index]
            if {![string match {*stage\[0\]*} [string map {\\ ""} [$other getName]]]} {
                set order [lreplace $order $index $index]
                lappend order $other
                break
            }
        }
    }

    # Links
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    set previous $head
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    # The port keeps its output buffer.
    set driver ""
    foreach iterm [[$tail getNet] getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            set driver [[$iterm getInst] findITerm A]
        }
    }
    if {$driver eq ""} {
        set driver $tail
    }
    # The port buffer is kept from repair, which also bars reconnecting it.
    set inst [$driver getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $driver disconnect
    $driver connect $previous
    $inst setDoNotTouch $kept
    puts "scan: chain $chain ordered again, [llength $order] flops on [dict size $leaves] leaves"
    incr chain
}
puts "scan: [remove_idle_buffers] buffers of old links removed"
