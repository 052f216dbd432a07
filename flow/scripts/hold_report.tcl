# HOLD BUFFERS BY CAUSE
# Each hold buffer is traced through the buffers and inverters around it to
# the pin that drives its chain and to the pins that the chain feeds. Where
# that pin is logic, its cone is followed on to the registers, ports,
# partition pins and banks behind or ahead of it. A buffer takes the first
# class that fits: partition port, bank input, registers of two functional
# domains (these meet only in shift), other.
set level $::env(LEVEL)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
read_db $::env(DB)
if {[info exists ::env(HOLD_CASE)] && $::env(HOLD_CASE) ne ""} {
    source $::env(HOLD_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set classes {partition_ports macro_pins shift_domain_boundaries other}
set cone_limit 200

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Buffers are the flow's hold cells by name, and delay cells by master.
proc is_hold_buffer {inst} {
    global prefix
    if {[regexp {^(HB|DLY)} [[$inst getMaster] getName]]} {
        return 1
    }
    if {$prefix eq ""} {
        return 1
    }
    regexp "^${prefix}\\d+\$" [$inst getName]
}

# CELL KINDS
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "fra_phy"} {
        return partition
    }
    if {[$master isBlock]} {
        return bank
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return physical
    }
    if {[regexp {^ICG} $name]} {
        return gate
    }
    if {[regexp {^(BUF|INV|HB|DLY)} $name]} {
        return repeater
    }
    if {[$inst findITerm CLK] ne "NULL"} {
        return register
    }
    return logic
}

# Index-free group of a name: g_lane[3].u_ingress.first_data[12]$_DFF_P_
# gives g_lane[*].u_ingress.first_data[*].
proc group_of {name} {
    set name [string map {\\ ""} $name]
    regsub {\$_[A-Z0-9_]+_$} $name "" name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub -all {\d+} $name {*} name
    return $name
}

# Functional clock port behind a clock pin: through repeaters, the gate's
# clock pin and the clock mux's functional input (A1)
set domain_of {}
proc domain {iterm} {
    global domain_of
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $domain_of $name]} {
            return [dict get $domain_of $name]
        }
        if {[dict exists $seen $name]} {
            break
        }
        dict set seen $name 1
        set next "NULL"
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set result [$bterm getName]
                foreach visited [dict keys $seen] {
                    dict set domain_of $visited $result
                }
                return $result
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            foreach pin {CLK A1 A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# A point is {kind pin group domain}: a port, or a pin of a register,
# clock gate, partition or bank. The chains below add whether it was
# reached through repeaters alone.
proc point {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [kind $inst]
    set group [group_of [$inst getName]]
    set domain ""
    switch $kind {
        register - gate {
            set domain [domain [$inst findITerm CLK]]
            if {[$iterm isInputSignal]} {
                append group /$pin
            }
        }
        bank {
            set domain [domain [$inst findITerm wclk]]
            append group /[group_of $pin]
        }
        partition {
            append group /[group_of $pin]
        }
    }
    list $kind [string map {\\ ""} "[$inst getName]/$pin"] $group $domain
}

proc port_point {bterm} {
    list port [$bterm getName] "[group_of [$bterm getName]] (port)" ""
}

# Net driver, as a port or an output pin
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# CHAINS
# Upstream from an input pin: the chain's repeaters and the points behind
# it, each marked 1 where no logic stands between, then through logic
proc upstream {iterm} {
    global cone_limit
    set chain {}
    set points {}
    set pending [list [list [$iterm getNet] 1]]
    set seen {}
    while {[llength $pending] && [dict size $seen] < $cone_limit} {
        lassign [lindex $pending 0] net direct
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            lappend points [list {*}[port_point $driver] $direct]
            continue
        }
        set inst [$driver getInst]
        switch [kind $inst] {
            repeater {
                if {$direct} {
                    lappend chain [$inst getName]
                }
                lappend pending [list [[$inst findITerm A] getNet] $direct]
            }
            logic {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [list [$input getNet] 0]
                    }
                }
            }
            default {
                lappend points [list {*}[point $driver] $direct]
            }
        }
    }
    nearest $chain $points
}

# The points reached through repeaters alone, where there are any, and
# whether the points come from a cone
proc nearest {chain points} {
    set direct [lsearch -all -inline -index 4 $points 1]
    if {[llength $direct]} {
        return [list $chain $direct 0]
    }
    list $chain $points [expr {[llength $points] > 0}]
}

# Downstream from an output pin, likewise
proc downstream {iterm} {
    global cone_limit
    set chain {}
    set points {}
    set pending [list [list [$iterm getNet] 1]]
    set seen {}
    while {[llength $pending] && [dict size $seen] < $cone_limit} {
        lassign [lindex $pending 0] net direct
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend points [list {*}[port_point $bterm] $direct]
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            switch [kind $inst] {
                repeater {
                    if {$direct} {
                        lappend chain [$inst getName]
                    }
                    lappend pending [list [[$inst findITerm Y] getNet] $direct]
                }
                logic {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [list [$output getNet] 0]
                        }
                    }
                }
                physical {
                }
                default {
                    lappend points [list {*}[point $load] $direct]
                }
            }
        }
    }
    nearest $chain $points
}

# The most frequent group of a list of points
proc main_group {points} {
    set counts {}
    foreach item $points {
        dict incr counts [lindex $item 2]
    }
    if {![dict size $counts]} {
        return "(none)"
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
    set name [lindex $ranked 0]
    if {[dict size $counts] > 1} {
        append name " and others"
    }
    return $name
}

proc classify {starts ends} {
    global level
    foreach item [concat $starts $ends] {
        set kind [lindex $item 0]
        if {$kind eq "partition" || ($kind eq "port" && $level eq "fra_phy")} {
            return partition_ports
        }
    }
    foreach item $ends {
        if {[lindex $item 0] eq "bank"} {
            return macro_pins
        }
    }
    foreach start $starts {
        foreach end $ends {
            set from [lindex $start 3]
            set to [lindex $end 3]
            if {$from ne "" && $to ne "" && $from ne $to} {
                return shift_domain_boundaries
            }
        }
    }
    return other
}

# CLASSIFICATION
foreach class $classes {
    dict set count $class 0
    dict set taken $class 0.0
}
set chain_links 0
set cell_area 0.0
set buffers {}
set record {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [kind $inst] eq "physical"} {
        continue
    }
    set cell_area [expr {$cell_area + [area $inst]}]
    if {![is_hold_buffer $inst]} {
        continue
    }
    set input "NULL"
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $input eq "NULL"} {
            set input $iterm
        } elseif {[$iterm isOutputSignal] && $output eq "NULL"} {
            set output $iterm
        }
    }
    if {$input eq "NULL" || $output eq "NULL"} {
        set up [list {} {} 0]
        set down [list {} {} 0]
    } else {
        set up [upstream $input]
        set down [downstream $output]
    }
    lassign $up before starts cone_up
    lassign $down after ends cone_down
    set class [classify $starts $ends]
    set name [$inst getName]
    lappend buffers $name
    dict set record $name [dict create master [$master getName] area [area $inst] class $class \
        before $before after $after starts $starts ends $ends cone_up $cone_up cone_down $cone_down \
        start [main_group $starts] end [main_group $ends]]
    dict incr count $class
    dict set taken $class [expr {[dict get $taken $class] + [area $inst]}]
    foreach item $ends {
        if {[string match */SI [lindex $item 1]]} {
            incr chain_links
            break
        }
    }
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

# NAMED BUFFERS
# Every buffer whose name matches HOLD_TRACE is printed with its class.
if {[info exists ::env(HOLD_TRACE)] && $::env(HOLD_TRACE) ne ""} {
    foreach name $buffers {
        if {[regexp $::env(HOLD_TRACE) $name]} {
            puts "traced $name: [dict get $record $name class]"
        }
    }
}

# SAMPLE
# With the document, ten buffers spread over the sorted names, with their
# chains, drivers and loads, for a check by hand against the netlist
set sorted [lsort -dictionary $buffers]
set step [expr {max(1, [llength $sorted] / 10)}]
set sampled [expr {[info exists ::env(REPORT)] && $::env(REPORT) ne "" ? 10 * $step : 0}]
for {set i 0} {$i < [llength $sorted] && $i < $sampled} {incr i $step} {
    set name [lindex $sorted $i]
    set item [dict get $record $name]
    puts "sample $name ([dict get $item master]): [dict get $item class]"
    puts "  chain: [join [concat [lreverse [dict get $item before]] $name [dict get $item after]] { -> }]"
    puts "  from: [join [lmap point [dict get $item starts] {lindex $point 1}] {, }]"
    puts "  to: [join [lrange [lmap point [dict get $item ends] {lindex $point 1}] 0 7] {, }][expr {[llength [dict get $item ends]] > 8 ? " and [expr {[llength [dict get $item ends]] - 8}] more" : ""}]"
    puts "  domains: [lsort -unique [lmap point [concat [dict get $item starts] [dict get $item ends]] {lindex $point 3}]]"
}

# TIMING
# With a corner's views and parasitics and one mode's constraints, the
# worst hold path through each buffer is written to HOLD_PATHS: slack,
# start and end, and the launch and capture clock arrivals. Launch is the
# early arrival at the launching register's clock pin, or at a port or
# partition pin the data arrival there (a port's input delay counts from
# its reference pin). Capture is the late arrival at the capturing clock
# pin. The constraints are read after the parasitics, as sign-off does, so
# that the port references are chosen on the same arrivals.
proc clock_arrival {pin clock side} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {$side eq "early" ? $early : $late}
}

if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) ne ""} {
    source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
    set corner $::env(CORNER)
    set mode $::env(MODE)
    if {[info exists ::env(MACRO_VIEWS)] && $::env(MACRO_VIEWS) eq ""} {
        unset ::env(MACRO_VIEWS)
    }
    read_libraries $corner
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set out [open $::env(HOLD_PATHS) w]
    set timed 0
    foreach name $buffers {
        set inst [$block findInst $name]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [get_pins "$name/[[$iterm getMTerm] getName]"]
                break
            }
        }
        if {$input eq ""} {
            continue
        }
        set ends [find_timing_paths -through $input -path_delay min -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            continue
        }
        set end [lindex $ends 0]
        set start_pin [get_property $end startpoint]
        set launch_clock [get_name [get_property $end startpoint_clock]]
        set capture_clock [get_name [get_property $end endpoint_clock]]
        set launch ""
        if {![get_property $start_pin is_port]} {
            set clock_pin [get_pins -quiet "[get_full_name [$start_pin instance]]/CLK"]
            if {$clock_pin ne ""} {
                set launch [clock_arrival $clock_pin $launch_clock early]
            }
        }
        if {$launch eq ""} {
            set launch [get_property [lindex [get_property $end points] 0] arrival]
        }
        set capture_pin [get_property $end endpoint_clock_pin]
        set capture ""
        if {$capture_pin ne "" && $capture_pin ne "NULL"} {
            set capture [clock_arrival $capture_pin $capture_clock late]
        }
        puts $out [join [list $name $mode $corner [format %.2f [get_property $end slack]] \
            [get_full_name $start_pin] [get_full_name [get_property $end endpoint]] \
            $launch_clock $capture_clock $launch $capture] \t]
        incr timed
    }
    close $out
    puts "$timed of [llength $buffers] buffers timed at $corner in $mode"
}

# DOCUMENT
# A section of the hand-off document for this level: the classes, the
# largest groups of "other" by start and end, and the named classes' own
# groups. With paths from the timing runs, each group gets its worst slack
# and a representative path: its buffer of least slack, in that path's
# mode, at each corner.
proc rst_table {out header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set line {}
    foreach cell $header width $widths {
        lappend line [format "%-*s" $width $cell]
    }
    puts $out $rule
    puts $out [string trimright [join $line "  "]]
    puts $out $rule
    foreach row $rows {
        set line {}
        foreach cell $row width $widths {
            lappend line [format "%-*s" $width $cell]
        }
        puts $out [string trimright [join $line "  "]]
    }
    puts $out $rule
    puts $out ""
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set paths {}
    set corners {}
    if {[info exists ::env(PATH_FILES)]} {
        foreach file $::env(PATH_FILES) {
            set channel [open $file]
            while {[gets $channel line] >= 0} {
                set fields [split $line \t]
                lassign $fields name mode corner
                dict set paths $name "$corner $mode" [lrange $fields 3 end]
                dict set corners $corner 1
            }
            close $channel
        }
    }
    set corners [lmap corner {slow typical fast} {expr {[dict exists $corners $corner] ? $corner : [continue]}}]
    set label [dict create slow SS typical TT fast FF]

    # Worst path of a buffer over every corner and mode
    proc worst {name} {
        global paths
        set best ""
        if {![dict exists $paths $name]} {
            return ""
        }
        dict for {key fields} [dict get $paths $name] {
            if {$best eq "" || [lindex $fields 0] < [lindex $best 1 0]} {
                set best [list $key $fields]
            }
        }
        return $best
    }

    # Group of the point on a timed path, by pin or by its instance
    proc timed_group {points pin} {
        set inst [file dirname $pin]
        foreach point $points {
            if {[lindex $point 1] eq $pin || [file dirname [lindex $point 1]] eq $inst} {
                return [lindex $point 2]
            }
        }
        return ""
    }

    # A side taken from a logic cone is named by the cone's point on the
    # buffer's worst timed path, where there is one.
    set groups {}
    foreach name $buffers {
        set item [dict get $record $name]
        set start [dict get $item start]
        set end [dict get $item end]
        set found [worst $name]
        if {$found ne ""} {
            lassign [lindex $found 1] slack from to
            if {[dict get $item cone_up]} {
                set group [timed_group [dict get $item starts] $from]
                if {$group ne ""} {
                    set start "$group (timed)"
                }
            }
            if {[dict get $item cone_down]} {
                set group [timed_group [dict get $item ends] $to]
                if {$group ne ""} {
                    set end "$group (timed)"
                }
            }
        }
        dict lappend groups [list [dict get $item class] $start $end] $name
    }

    proc group_rows {class limit} {
        global groups record paths corners label
        set rows {}
        set listed 0
        set keys [lsort -command {apply {{a b} {
            global groups
            expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
        }}} [lsort [dict keys $groups]]]
        foreach key $keys {
            if {[lindex $key 0] ne $class} {
                continue
            }
            if {[incr listed] > $limit} {
                break
            }
            set members [dict get $groups $key]
            set area 0.0
            foreach name $members {
                set area [expr {$area + [dict get $record $name area]}]
            }
            set row [list [lindex $key 1] [lindex $key 2] [llength $members] [format %.1f $area]]
            if {[llength $corners]} {
                set slacks {}
                set chosen ""
                foreach name $members {
                    set found [worst $name]
                    if {$found eq ""} {
                        continue
                    }
                    lappend slacks [lindex $found 1 0]
                    if {$chosen eq "" || [lindex $found 1 0] < [lindex $chosen 2 1 0]} {
                        set chosen [list $name [lindex $found 0 1] $found]
                    }
                }
                if {[llength $slacks]} {
                    set slacks [lsort -real $slacks]
                    lappend row [format "%.0f / %.0f" [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
                } else {
                    lappend row -
                }
                if {$chosen ne ""} {
                    lassign $chosen name mode
                    lappend row "$name ($mode)"
                    foreach corner $corners {
                        set key "$corner $mode"
                        if {[dict exists $paths $name $key]} {
                            lassign [dict get $paths $name $key] slack from to launch_clock capture_clock launch capture
                            lappend row [format "%.0f, %s to %s" $slack \
                                [expr {$launch eq "" ? "-" : [format %.0f $launch]}] \
                                [expr {$capture eq "" ? "-" : [format %.0f $capture]}]]
                        } else {
                            lappend row -
                        }
                    }
                } else {
                    lappend row - {*}[lmap corner $corners {string cat -}]
                }
            }
            lappend rows $row
        }
        return $rows
    }

    # A layout in the checkout is named from its root, so that the record
    # reads the same wherever it was made.
    set layout $::env(DB)
    if {[string first $::env(FRA_ROOT)/ $layout] == 0} {
        set layout [string range $layout [string length $::env(FRA_ROOT)/] end]
    }
    set out [open $::env(REPORT) w]
    set title "$level"
    puts $out $title
    puts $out [string repeat - [string length $title]]
    puts $out ""
    set buffer_count [tcl::mathop::+ {*}[dict values $count]]
    puts $out [format "%s has %d hold buffers of %.1f um2 against %.1f um2 of standard cells, %.2f%% of the 8%% allowance. The layout is %s." \
        $level $buffer_count $total $cell_area [expr {100 * $total / $cell_area}] $layout]
    puts $out ""
    set rows {}
    foreach class $classes {
        lappend rows [list [string map {_ " "} $class] [dict get $count $class] [format %.1f [dict get $taken $class]] \
            [format %.2f%% [expr {100 * [dict get $taken $class] / $cell_area}]]]
    }
    lappend rows [list total $buffer_count [format %.1f $total] [format %.2f%% [expr {100 * $total / $cell_area}]]]
    rst_table $out {cause buffers "area um2" share} $rows

    set coned 0
    foreach name $buffers {
        incr coned [expr {[dict get $record $name cone_up] || [dict get $record $name cone_down]}]
    }
    puts $out [format "%d buffers feed a scan input. %d buffers meet no register, port, partition or bank through repeaters alone on one side, and take that side's group from the logic cone, marked (timed) where the cone's point on the buffer's worst timed path names it." $chain_links $coned]
    puts $out ""

    set header {start end buffers "area um2"}
    if {[llength $corners]} {
        lappend header "slack worst / median" "representative"
        foreach corner $corners {
            lappend header "[dict get $label $corner]: slack, launch to capture"
        }
    }
    foreach class $classes limit {8 8 8 20} {
        set rows [group_rows $class $limit]
        if {![llength $rows]} {
            continue
        }
        set heading [expr {$class eq "other" ? "Largest groups in other" : "Groups of [string map {_ " "} $class]"}]
        puts $out $heading
        puts $out [string repeat ~ [string length $heading]]
        puts $out ""
        rst_table $out $header $rows
    }

    if {[llength $corners]} {
        # Agreement of the traced groups with the timed paths
        set timed 0
        set agree 0
        foreach name $buffers {
            set found [worst $name]
            if {$found eq ""} {
                continue
            }
            incr timed
            lassign [lindex $found 1] slack from to
            set item [dict get $record $name]
            set starts [lmap point [dict get $item starts] {lindex $point 1}]
            set ends [lmap point [dict get $item ends] {lindex $point 1}]
            set start_insts [lmap pin $starts {file dirname $pin}]
            if {($from in $starts || [file dirname $from] in $start_insts) && $to in $ends} {
                incr agree
            } else {
                puts "untraced $name: timed $from to $to, traced [dict get $item start] to [dict get $item end]"
            }
        }
        puts $out [format "Of %d buffers on a timed hold path, the worst path through %d starts and ends at points of the buffer's traced chain and cone. %d buffers lie on no timed hold path." \
            $timed $agree [expr {[llength $buffers] - $timed}]]
        puts $out "Slacks are in ps over every corner and mode, worst and median of the group. Launch and capture are the clock arrivals of the representative path in ps. Where a path starts at a port, partition or bank, launch is the data arrival at that pin (a port's input delay counts from its reference pin)."
        puts $out ""
    }
    close $out
}
