# SCAN CHAINS OF THE FLAT NETLIST
# Each chain is traced from its scan_in bit through buffers, inverters and
# the scan inputs of the flops to a scan_out bit. Every flop must lie on
# exactly one chain. The length and inversion of each chain go to a file for
# the shift simulation.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach path [list $::env(PHY_NETLIST) $::env(TOP_NETLIST)] {
    if {![file readable $path]} {
        puts "FAIL: missing input $path"
        exit 1
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(PHY_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier fra_top
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc is_scan_flop {inst} {
    regexp {^SDFH} [[$inst getMaster] getName]
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the number of inverters passed
proc next_stops {net} {
    set stops {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverters
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
                lappend stops [list port $bit $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst $inverters]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [$inst findITerm Y]
                set step [expr {[regexp {^INV} $master] ? 1 : 0}]
                lappend pending [list [$output getNet] [expr {$inverters + $step}]]
            }
        }
    }
    return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}

# TRACE
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        dict set inputs $bit $bterm
    }
}
set on_chain {}
set table {}
puts [format "%5s %6s %9s %8s" chain length inverted scan_out]
foreach bit [lsort -integer [dict keys $inputs]] {
    set net [[dict get $inputs $bit] getNet]
    set length 0
    set inversions 0
    set end ""
    while {$end eq ""} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            fail "chain $bit branches or stops after $length flops ([llength $stops] next stops)"
            break
        }
        lassign [lindex $stops 0] kind where inverters
        incr inversions $inverters
        if {$kind eq "port"} {
            set end $where
            break
        }
        set name [$where getName]
        if {[dict exists $on_chain $name]} {
            fail "$name is reached twice, from chain [dict get $on_chain $name] and chain $bit"
            break
        }
        dict set on_chain $name $bit
        incr length
        # SDFH drives QN only, so every flop inverts.
        incr inversions
        set net [[$where findITerm QN] getNet]
    }
    if {$end eq ""} {
        continue
    }
    if {$end != $bit} {
        fail "chain from scan_in\[$bit\] ends at scan_out\[$end\]"
    }
    set inverted [expr {$inversions % 2}]
    puts [format "%5d %6d %9d %8d" $bit $length $inverted $end]
    lappend table "$bit $length $inverted"
}

puts "[dict size $inputs] chains hold [dict size $on_chain] of $scan_flops scan flops"
if {[dict size $on_chain] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $on_chain]}] scan flops lie on no chain"
}
set stream [open $::env(CHAIN_TABLE) w]
puts $stream [join $table \n]
close $stream

if {$failures} {
    exit 1
}
puts "PASS: every scan flop lies on one chain"
