# CLOCK ARRIVALS AND TAPS
# Arrivals are read in one scene at a time, midway between early and late,
# since the flow times both modes at once and a pin's own property gives
# the latest over every scene. A pin that the clock does not reach there
# reads empty.
proc scene_arrival {pin scene clock} {
    set text [with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]]
    foreach line [split $report \n] {
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc mean_arrival {pins scene clock} {
    set sum 0.0
    foreach pin $pins {
        set at [scene_arrival $pin $scene $clock]
        if {$at eq ""} {
            error "clock arrival: no $clock edge at [get_full_name $pin] in $scene"
        }
        set sum [expr {$sum + $at}]
    }
    expr {$sum / [llength $pins]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets from a pin's clock net up to the root mux, through buffers alone
proc clock_nets_above {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend path $net
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $path
}

# A buffer from a net of the tree to a pin, beside the pin
proc tap_pin {iterm net name master} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set tap [odb::dbNet_create $block ${name}_net]
    $tap setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap
    $iterm connect $tap
    set box [[$iterm getInst] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - round(1.08 * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Registers that drive a pin through buffers and inverters alone
proc launch_registers {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            lappend found $inst
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

# Moves a tap buffer along the nets of a clock path, from the given start,
# one level up while the measured arrival is late and down while early; then
# tries each size of buffer at each point tried and keeps the nearest.
proc tune_tap {buffer nets index measure target tolerance masters} {
    set tried {}
    while {1} {
        move_tap $buffer [lindex $nets $index]
        set after [uplevel #0 $measure]
        dict set tried $index $after
        if {$after > $target + $tolerance && $index + 1 < [llength $nets] && ![dict exists $tried [expr {$index + 1}]]} {
            incr index
        } elseif {$after < $target - $tolerance && $index > 0 && ![dict exists $tried [expr {$index - 1}]]} {
            incr index -1
        } else {
            break
        }
    }
    set choices {}
    foreach index [dict keys $tried] {
        move_tap $buffer [lindex $nets $index]
        foreach master $masters {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set at [uplevel #0 $measure]
            lappend choices [list $index $master $at [expr {abs($at - $target)}]]
        }
    }
    lassign [lindex [lsort -real -index 3 $choices] 0] index master at
    move_tap $buffer [lindex $nets $index]
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    return $at
}

proc move_tap {buffer net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set box [[[net_driver $net] getInst] getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    estimate_parasitics -placement
}

# SHIFT-MODE REGISTER PORT
# In shift scan_clk reaches the register-port flops through the reg_clk mux
# ahead of the core_clk flops that they feed, so delay buffers go in front
# of the mux's scan_clk input until the two groups' mean arrivals in the
# shift scene meet within 6 ps at SS, or one more buffer would overshoot.
# Returns the nets that changed. With estimate set, wires are estimated
# after each step; on a routed design the new nets go unannotated.
proc match_register_port_shift {estimate} {
    set block [ord::get_db_block]
    set sources {}
    set sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
        set name [get_full_name $pin]
        if {[regexp {^u_reg_if\.hold_} $name]} {
            lappend sources $pin
        } elseif {[regexp {^u_reg_if\.access_} $name]} {
            lappend sinks $pin
        }
    }
    set mux [$block findInst u_reg_clock_mux.u_mux]
    set scan_port [[$block findBTerm scan_clk] getNet]
    set scan_input ""
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $scan_port in [clock_nets_above $iterm]} {
            set scan_input $iterm
        }
    }
    if {$scan_input eq ""} {
        error "clock taps: no scan_clk input on the reg_clk mux"
    }
    set changed [list [$scan_input getNet]]
    set gap [expr {[mean_arrival $sinks slow_shift scan_clk] - [mean_arrival $sources slow_shift scan_clk]}]
    set before $gap
    set added 0
    set first [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] reg_clock_scan_delay_*]]
    while {$gap > 6.0 && $added < 12} {
        incr added
        set buffer [tap_pin $scan_input [$scan_input getNet] reg_clock_scan_delay_[expr {$first + $added}] BUFx2_ASAP7_75t_R]
        if {$estimate} {
            estimate_parasitics -placement
        }
        set next [expr {[mean_arrival $sinks slow_shift scan_clk] - [mean_arrival $sources slow_shift scan_clk]}]
        if {abs($next) >= abs($gap)} {
            # A buffer that overshoots further than the gap is taken out again
            set net [[$buffer findITerm A] getNet]
            set tap [[$buffer findITerm Y] getNet]
            $scan_input disconnect
            $scan_input connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $tap
            incr added -1
            if {$estimate} {
                estimate_parasitics -placement
            }
            break
        }
        $buffer setDoNotTouch 1
        lappend changed [$scan_input getNet]
        set gap $next
    }
    puts [format "clock taps: shift register port %.1f ps ahead of the core_clk flops, %.1f after %d delay buffers" \
        $before $gap $added]
    return [lmap net $changed { $net getName }]
}
