# FLOORPLAN AND SCAN CHECK
set level $::env(LEVEL)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

read_db $::env(DB)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# TARGETS
# Utilization is judged before the clock tree and repair, which the
# floorplan allows 10% for: 58% at the end is 52.7% now.
set targets {
    fra_phy {
        utilization {50.0 58.0}
        layers {M2 M5}
        supply_pins M5
        north {core_clk core_rst_n test_mode scan_en scan_in* scan_out* dmd_* blk_* cfg_* part_ready}
        south {phy_clk phy_rst_n phy_data* pcs_ready}
        chains {0 core_clk 1 phy_clk}
    }
    fra_top {
        utilization {5.0 70.0}
        layers {M2 M7}
        supply_pins M9
        north {core_clk core_rst_n reg_clk reg_rst_n scan_clk test_mode scan_en scan_in* scan_out* ing_* reg_*}
        south {phy_clk* phy_rst_n* phy_data* pcs_ready*}
        chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 reg_clk}
    }
}
set target [dict get $targets $level]

# FLOW SETTINGS
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config
lassign [dict get $target layers] low high
foreach {name value} [list MIN_ROUTING_LAYER $low MAX_ROUTING_LAYER $high] {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
        fail "flow setting $name is not $value"
    }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set core_area [expr {$core_area - $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign [dict get $target utilization] least most
if {$utilization < $least || $utilization > $most} {
    fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" $utilization $least $most]
}

# MACROS AND KEEP-OUTS
# Every macro lies in the core, unrotated, off every other macro, and no
# cell stands within 2 um of one.
set keep_out [expr {round(2.0 * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] ne "R0"} {
        fail "macro [$macro getName] is placed [$macro getOrient], not R0"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$macro getName] leaves the core"
    }
    foreach other $macros {
        set zone [$other getBBox]
        if {$other ne $macro && [$box xMax] > [$zone xMin] && [$box xMin] < [$zone xMax] &&
            [$box yMax] > [$zone yMin] && [$box yMin] < [$zone yMax]} {
            fail "macros [$macro getName] and [$other getName] overlap"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $keep_out && [$box xMin] < [$zone xMax] + $keep_out &&
            [$box yMax] > [$zone yMin] - $keep_out && [$box yMin] < [$zone yMax] + $keep_out} {
            fail "cell [$inst getName] stands within 2 um of macro [$macro getName]"
        }
    }
}

# At the top, bank L stands above partition L, inside its column.
if {$level eq "fra_top"} {
    set partitions {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "fra_phy" && [regexp {(\d)} [$macro getName] -> lane]} {
            dict set partitions $lane [$macro getBBox]
        }
    }
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} {
            continue
        }
        set box [$macro getBBox]
        set home ""
        dict for {lane zone} $partitions {
            if {[$box xMin] >= [$zone xMin] && [$box xMax] <= [$zone xMax] && [$box yMin] >= [$zone yMax]} {
                set home $lane
            }
        }
        if {$home eq "" || ![regexp {(\d)} [$macro getName] -> lane] || $lane != $home} {
            fail "bank [$macro getName] is not above the partition of its lane"
        }
    }
}

# PIN SIDES
set die [$block getDieArea]
proc side {bterm} {
    global die
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        return none
    }
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne [dict get $target supply_pins]} {
                    fail "supply pin $name is on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set wanted ""
    foreach edge {north south} {
        foreach pattern [dict get $target $edge] {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set found [side $bterm]
    if {$wanted eq ""} {
        fail "port $name has no side in the floorplan"
    } elseif {$found ne $wanted} {
        fail "port $name is on the $found edge, not the $wanted"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[[$block getTech] findLayer $high] getRoutingLevel]} {
                fail "port $name is above $high"
            }
        }
    }
}
if {$level eq "fra_top"} {
    foreach name {scan_clk test_mode scan_en} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        if {[$box xMax] > [$die xMin] + [$die dx] / 8} {
            fail "port $name is not at the north-west end"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

# SCAN CHAINS
# Each chain runs from its scan_in bit through SI and QN to its scan_out
# bit, holds flops of one clock only, and never ends on a synchronizer's
# first stage. Every scan flop is on exactly one chain.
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
            if {![$driver isOutputSignal] || [[[$driver getInst] getMaster] isBlock]} {
                continue
            }
            set inst [$driver getInst]
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} {
                    continue
                }
                if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
                    continue
                }
                lappend pending [$input getNet]
            }
        }
    }
    return $ports
}

# Loads of a net, through the buffers and inverters that repair adds
proc loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[loads [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set on_chain {}
foreach {chain clock} [dict get $target chains] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output "scan_out\[$chain\]"
    set length 0
    set last ""
    set ended 0
    while {1} {
        set next ""
        foreach load [loads $net] {
            if {[$load getTypeName] eq "dbBTerm"} {
                set ended [expr {[$load getName] eq $output}]
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $ended} {
            break
        }
        if {[dict exists $on_chain [$next getName]]} {
            fail "chain $chain runs into [$next getName] a second time"
            break
        }
        dict set on_chain [$next getName] $chain
        if {$clock ni [clock_ports [$next findITerm CLK]]} {
            fail "chain $chain holds [$next getName], which is not clocked from $clock"
        }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} {
        fail "chain $chain has no flop"
    } elseif {!$ended} {
        fail "chain $chain does not end at $output"
    } elseif {[string match {*stage\[0\]*} [$last getName]]} {
        fail "chain $chain ends on synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops on $clock"
}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}

puts [format "%s: utilization %.1f%%, %d macros, %d scan flops on chains, %d failures" \
    $level $utilization [llength $macros] [dict size $on_chain] $failures]
if {$failures} {
    exit 1
}
