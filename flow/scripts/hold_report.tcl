# HOLD BUFFERS BY CAUSE
# A buffer takes the first class that fits: partition port, macro pin,
# registers of two functional domains (these meet only in shift), other.
set level $::env(LEVEL)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Pins beyond a chain of buffers, downstream or upstream
proc path_ends {inst direction} {
    set found {}
    set pending [list $inst]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {$direction eq "down" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend found {*}[$net getBTerms]
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $current || [dict exists $seen [$owner getName]]} {
                    continue
                }
                set wanted [expr {$direction eq "down" ? [$other isInputSignal] : [$other isOutputSignal]}]
                if {!$wanted} {
                    continue
                }
                dict set seen [$owner getName] 1
                if {[is_buffer $owner]} {
                    lappend pending $owner
                } else {
                    lappend found $other
                }
            }
        }
    }
    return $found
}

# Functional clock ports behind a register's clock pin
proc domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return ""
    }
    set pending [list [$clock getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^(core_clk|phy_clk\d*|reg_clk)$} [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return ""
}

proc on_partition_port {pin} {
    global level
    if {[$pin getTypeName] eq "dbBTerm"} {
        return [expr {$level eq "fra_phy"}]
    }
    return [expr {[[[$pin getInst] getMaster] getName] eq "fra_phy"}]
}

set classes {partition_ports macro_pins shift_domain_boundaries other}
foreach class $classes {
    dict set count $class 0
    dict set taken $class 0.0
}
set chain_links 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $inst]}]
    if {![string match "$prefix*" [$inst getName]]} {
        continue
    }
    set ends [path_ends $inst down]
    set starts [path_ends $inst up]
    set class other
    set domains {}
    foreach pin [concat $starts $ends] {
        if {[on_partition_port $pin]} {
            set class partition_ports
            break
        }
        if {[$pin getTypeName] eq "dbITerm" && [[[$pin getInst] getMaster] isBlock]} {
            set class macro_pins
        } elseif {[$pin getTypeName] eq "dbITerm"} {
            set clock [domain [$pin getInst]]
            if {$clock ne ""} {
                dict set domains $clock 1
            }
        }
    }
    if {$class eq "other" && [dict size $domains] > 1} {
        set class shift_domain_boundaries
    }
    dict incr count $class
    foreach pin $ends {
        if {[$pin getTypeName] eq "dbITerm" && [[$pin getMTerm] getName] eq "SI"} {
            incr chain_links
            break
        }
    }
    dict set taken $class [expr {[dict get $taken $class] + [area $inst]}]
}

puts [format "%s hold buffers, against %.1f um2 of standard cells" $level $cell_area]
puts [format "%-26s %7s %10s %8s" cause buffers "area um2" "share"]
set total 0.0
foreach class $classes {
    set total [expr {$total + [dict get $taken $class]}]
    puts [format "%-26s %7d %10.2f %7.2f%%" $class [dict get $count $class] [dict get $taken $class] \
        [expr {100 * [dict get $taken $class] / $cell_area}]]
}
puts [format "%-26s %7s %10.2f %7.2f%% of the 8.00%% budget" total "" $total [expr {100 * $total / $cell_area}]]
puts "$chain_links of the buffers feed a scan input"
