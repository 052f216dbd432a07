# CLOCK AND DATA NETS BY STAGE
# Wire delay, length, layers and vias of the core_clk nets from the root to
# the worst path's launch and capture registers, of the partition branches,
# and of the data nets with the most wire delay on failing setup paths.
# One run reads one stage's database with that stage's parasitics and
# writes a row per net. The data nets are picked on the routed database,
# whose run writes them to DATA_NETS for the runs of the other stages.
source $::env(FRA_ROOT)/flow/scripts/top_scenes.tcl
top_parasitics $::env(PARASITICS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set launch {u_demand.demand_client[37]$_DFF_P_}
set capture {u_demand.step_table[21]$_DFF_P_}

# ARRIVALS
# Midway between early and late in the func scene at SS, by transition.
# Every load of a net is reached through its one driver, so the difference
# of the two is the wire's own delay.
proc pin_arrivals {pin} {
    set report [with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {\(core_clk \^\)} $line]} {
            continue
        }
        foreach {-> edge early late} [regexp -all -inline {\m([rf]) (-?[0-9.]+):(-?[0-9.]+)} $line] {
            dict set found $edge [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc wire_delay {driver load} {
    set from [pin_arrivals $driver]
    set to [pin_arrivals $load]
    set delay ""
    foreach edge {r f} {
        if {[dict exists $from $edge] && [dict exists $to $edge]} {
            set value [expr {[dict get $to $edge] - [dict get $from $edge]}]
            if {$delay eq "" || $value > $delay} {
                set delay $value
            }
        }
    }
    return $delay
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [iterm_name $iterm]
        } else {
            lappend loads [iterm_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
        } else {
            lappend loads [$bterm getName]
        }
    }
    return [list $driver $loads]
}

proc timer_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    return $pin
}

# LENGTHS
# Bounding box and rectilinear spanning tree of the pins, in um. The tree
# is a spanning tree, not a Steiner tree, so it can be up to half as long
# again as the shortest rectilinear tree.
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc half_perimeter {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc spanning_tree {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0
    }
    set inside [lrepeat $count 0]
    set best [lrepeat $count Inf]
    lset best 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $inside $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} {
                set next $i
            }
        }
        lset inside $next 1
        set total [expr {$total + [lindex $best $next]}]
        lassign [lindex $points $next] x y
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $inside $i]} {
                continue
            }
            lassign [lindex $points $i] u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$distance < [lindex $best $i]} {
                lset best $i $distance
            }
        }
    }
    return $total
}

# Routed metal by layer and vias, from the net's wire
proc routed_metal {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    set vias 0
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set layer [[$decoder getLayer] getName]
            lassign [$decoder getPoint] x y
            if {$last ne "" && [lindex $last 0] eq $layer} {
                dict incr layers $layer [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
            }
            set last [list $layer $x $y]
        }
    }
    return [list $layers $vias]
}

# Layers of the global route's guides
proc guide_layers {net} {
    set layers {}
    foreach guide [$net getGuides] {
        dict set layers [[$guide getLayer] getName] 1
    }
    return [lsort [dict keys $layers]]
}

# CLOCK PATHS
# From a clock pin up through buffers, inverters and clock gates to the
# net of the core_clk port
proc clock_path {iterm} {
    set nets {}
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend nets [list $net [iterm_name $iterm]]
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set iterm [[$driver getInst] findITerm A]
        } elseif {[regexp {^ICG} $master]} {
            set iterm [[$driver getInst] findITerm CLK]
        } else {
            # The root mux: its input from the port
            set iterm "NULL"
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getBTerms] ne ""} {
                    if {[[lindex [[$input getNet] getBTerms] 0] getName] eq "core_clk"} {
                        lappend nets [list [$input getNet] [iterm_name $input]]
                    }
                }
            }
        }
    }
    return [lreverse $nets]
}
source $::env(FRA_ROOT)/flow/scripts/clock_procs.tcl

set rows {}
proc add_row {kind net load {end ""}} {
    global rows dbu
    lassign [net_pins $net] driver loads
    set delay ""
    if {$load ne "" && $driver ne ""} {
        set delay [wire_delay [timer_pin $driver] [timer_pin $load]]
    }
    set worst ""
    foreach other $loads {
        set value [wire_delay [timer_pin $driver] [timer_pin $other]]
        if {$value ne "" && ($worst eq "" || $value > $worst)} {
            set worst $value
        }
    }
    set arrival ""
    if {$end ne ""} {
        set arrival [dict get [pin_arrivals [timer_pin $end]] r]
    }
    set points [pin_points $net]
    set metal [routed_metal $net]
    set routed ""
    set layers ""
    set vias ""
    if {$metal ne ""} {
        lassign $metal lengths vias
        set routed [format %.1f [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / double($dbu)}]]
        set layers [join [lmap layer [lsort [dict keys $lengths]] { format "%s %.1f" $layer [expr {[dict get $lengths $layer] / double($dbu)}] }] " "]
    } elseif {[$net getGuides] ne ""} {
        set layers [join [guide_layers $net] " "]
    }
    lappend rows [list $kind [$net getName] $load [llength $loads] \
        [expr {$delay eq "" ? "" : [format %.1f $delay]}] [expr {$worst eq "" ? "" : [format %.1f $worst]}] \
        [format %.1f [expr {[half_perimeter $points] / double($dbu)}]] \
        [format %.1f [expr {[spanning_tree $points] / double($dbu)}]] \
        $routed $layers $vias [expr {$arrival eq "" ? "" : [format %.1f $arrival]}]]
}

foreach {kind register} [list launch $launch capture $capture] {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "net table: no register $register"
    }
    set path [clock_path [$inst findITerm CLK]]
    set end [lindex $path end 1]
    foreach step $path {
        lassign $step net load
        add_row "clock $kind" $net $load $end
    }
}

for {set lane 0} {$lane < 8} {incr lane} {
    set net [$block findNet core_clk_branch_$lane]
    if {$net eq "NULL"} {
        error "net table: no net core_clk_branch_$lane"
    }
    # The tree hangs buffers between the branch and the partition pin.
    set load ""
    foreach step [clock_path [[$block findInst u_phy$lane] findITerm core_clk]] {
        if {[[lindex $step 0] getName] eq "core_clk_branch_$lane"} {
            set load [lindex $step 1]
        }
    }
    add_row "clock branch" $net $load u_phy$lane/core_clk}

# DATA NETS
# On the routed database, the nets with the most wire delay into a pin of a
# failing setup path in the func scene at SS, each net once.
if {$::env(PARASITICS) eq "extraction" && ![file exists $::env(DATA_NETS)]} {
    set report [with_output_to_variable text {report_checks -path_delay max -scenes slow -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1 -fields {net} -digits 3 -no_line_splits}]
    set wires {}
    set previous ""
    foreach line [split $text \n] {
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+) \((\S+)\)$} $line -> increment arrival pin cell]} {
            if {[get_pins -quiet $pin] ne "" && [get_property [get_pins $pin] direction] eq "input" && $previous ne ""} {
                set net [[[$block findITerm $pin] getNet] getName]
                if {![dict exists $wires $net] || [lindex [dict get $wires $net] 0] < $increment} {
                    dict set wires $net [list $increment $pin]
                }
            }
            set previous $pin
        } elseif {[regexp {data arrival time|^Startpoint} $line]} {
            set previous ""
        }
    }
    set ranked [lsort -real -decreasing -index 1 [lmap {net value} $wires { list $net [lindex $value 0] [lindex $value 1] }]]
    set file [open $::env(DATA_NETS) w]
    foreach item [lrange $ranked 0 19] {
        puts $file "[lindex $item 0] [lindex $item 2]"
    }
    close $file
}
set file [open $::env(DATA_NETS)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name load
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        add_row data $net $load
    }
}
close $file

set file [open $::env(OUT) w]
puts $file "kind,net,load,loads,delay_ps,worst_ps,half_perimeter_um,spanning_tree_um,routed_um,layers,vias,end_arrival_ps"
foreach row $rows {
    puts $file [string map {\\ ""} [join $row ,]]
}
close $file
puts "net table: [llength $rows] nets to $::env(OUT)"
