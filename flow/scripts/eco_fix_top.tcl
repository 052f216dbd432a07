# LAST FIXES ON THE ROUTED TOP
# The clock-tree stage orders the scan chains again and leaves each chain's
# last link to its output port without buffers, up to 370 um long. The
# routed repair's buffers on them did not route among the M7 stripes and
# were put back, so slew and load stayed over their limits. The same befell
# a few short nets in the middle columns, whose wires the router took up to
# M6 and M7 and round the stripes at five times their length. Both are
# mended here with the rest of the layout kept as it is.
# Expects timing annotated with extracted wires. The flow sources this file
# inside a procedure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_step 80.0
set changed {}

proc pin_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

global_route -start_incremental

# SCAN-OUT LINKS
# The port's kept buffer is reached from the chain's last flop through new
# buffers, one every 80 um along the straight line.
set inserted 0
foreach port [$block getBTerms] {
    if {![string match scan_out* [$port getName]]} {
        continue
    }
    set port_buffer [[driver_of [$port getNet]] getInst]
    set load [$port_buffer findITerm A]
    # The port buffer is kept from repair, which also bars a buffer ahead of it.
    set kept [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    set link [$load getNet]
    set source [driver_of $link]
    if {$source eq ""} {
        error "eco: no driver of [$link getName] at [$port getName]"
    }
    lassign [pin_xy $source] x0 y0
    lassign [pin_xy $load] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $link_step)}]
    if {$count == 0} {
        $port_buffer setDoNotTouch $kept
        continue
    }
    lappend changed $link
    for {set step $count} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        set name [string map {[ _ ] ""} [$port getName]]_link$step
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [[$load getInst] getName]/A] \
            -location $location -buffer_name $name -net_name $name]
        set buffer [$block findInst [get_full_name $buffer]]
        set load [$buffer findITerm A]
        lappend changed [[$buffer findITerm Y] getNet]
        incr inserted
    }
    $port_buffer setDoNotTouch $kept
    puts [format "eco: %s link of %.0f um from %s gets %d buffers" [$port getName] $length \
        [[$source getInst] getName] $count]
}

puts "eco: $inserted buffers inserted"

# NETS OVER THE SLEW LIMIT
# A net whose pins still pass their slew limit gets a strong driver, which
# carries the detour that the crowded columns force on its wire: a buffer
# driver takes the largest size of its threshold, kept ones too, and any
# other driver gets such a buffer beside it. Pins are read in every scene.
set strong BUFx12f_ASAP7_75t
set over {}

# Sign-off also reads slews on the test nets, which case analysis holds
# constant in both scenes, so the modes' case values are lifted for the
# reading and set again from the constraints after it.
proc case_values {} {
    set values {}
    foreach {mode file} [list func $::env(FRA_FUNC_SDC) shift $::env(FRA_SHIFT_SDC)] {
        set text [read [open $file]]
        foreach {line value port} [regexp -all -inline {set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $text] {
            dict lappend values $mode [list $port $value]
        }
    }
    return $values
}

proc slew_violators {} {
    set values [case_values]
    dict for {mode cases} $values {
        set_mode $mode
        foreach case $cases {
            unset_case_analysis [get_ports [lindex $case 0]]
        }
    }
    with_output_to_variable slews {report_check_types -max_slew -violators}
    dict for {mode cases} $values {
        set_mode $mode
        foreach case $cases {
            set_case_analysis [lindex $case 1] [get_ports [lindex $case 0]]
        }
    }
    set_mode func
    return $slews
}

set slews [slew_violators]
foreach line [split $slews \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        if {![dict exists $over $net]} {
            dict set over $net [list $name $slew]
        }
    }
}
set movable {}
dict for {name worst} $over {
    set net [$block findNet $name]
    set source [driver_of $net]
    if {$source eq ""} {
        error "eco: no driver of $name over the slew limit"
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master -> vt] && $master ne "${strong}_$vt"} {
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster ${strong}_$vt]
        $driver setDoNotTouch $kept
        set new_driver $driver
    } else {
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        set buffer_name [string map {. _ [ _ ] "" \\ "" $ _} [$driver getName]]_slew
        set buffer [insert_buffer -buffer_cell ${strong}_R -load_pins $loads -location [pin_xy $source] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net]
        set new_driver [$block findInst [get_full_name $buffer]]
        lappend changed [[$new_driver findITerm Y] getNet]
    }
    lappend changed $net
    lappend movable $new_driver
    puts [format "eco: %s at %.0f ps, net %s of %s %s gets a %s driver" {*}$worst $name [$driver getName] $master \
        [[$new_driver getMaster] getName]]
}

# PLACEMENT AND ROUTES
# Only the new buffers and the drivers of a new size move. Every net that
# gained or lost a pin, or touches a cell that moved, is routed again.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        if {[string match *_link* [$inst getName]] || $inst in $movable} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[string match *_link* [$inst getName]] || $inst in $movable} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend changed [$iterm getNet]
            }
        }
    }
}
set rerouted 0
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 30 -verbose 0

# REPEATERS ON NETS STILL OVER
# A strong driver does not carry every such net. Where a pin is still over
# the limit on the new wires, a repeater halfway between the net's driver
# and its farthest such pin takes the loads beyond the half.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# Extraction reaches the timer through SPEF.
write_spef $::env(RESULTS_DIR)/5_2_slew.spef
read_spef $::env(RESULTS_DIR)/5_2_slew.spef

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set farthest {}
foreach line [split [slew_violators] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name slew]} {
        continue
    }
    set pin [get_pins $name]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set source [driver_of $net]
    if {$source eq ""} {
        error "eco: no driver of the net of $name over the slew limit"
    }
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] &&
            [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] eq [get_full_name $pin]} {
            set load $iterm
        }
    }
    if {$load eq ""} {
        error "eco: $name not found on its net"
    }
    set reach [distance [pin_xy $source] [pin_xy $load]]
    if {![dict exists $farthest [$net getName]] || $reach > [lindex [dict get $farthest [$net getName]] 1]} {
        dict set farthest [$net getName] [list $load $reach $slew]
    }
}
set movable {}
set changed {}
if {[dict size $farthest]} {
    global_route -start_incremental
}
dict for {name entry} $farthest {
    lassign $entry far reach slew
    set net [$block findNet $name]
    set source [driver_of $net]
    set from [pin_xy $source]
    set to [pin_xy $far]
    set half [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [distance $from [pin_xy $iterm]] >= $reach / 2.0} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set buffer_name [string map {. _ [ _ ] "" \\ "" $ _} [[$source getInst] getName]]_repeat
    set buffer [insert_buffer -buffer_cell ${strong}_R -load_pins $loads -location $half \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
    set repeater [$block findInst [get_full_name $buffer]]
    lappend movable $repeater
    lappend changed $net [[$repeater findITerm Y] getNet]
    puts [format "eco: %s at %.0f ps, %d loads of %s beyond %.0f um get a repeater" \
        [[$far getInst] getName]/[[$far getMTerm] getName] $slew [llength $loads] $name [expr {$reach / 2.0}]]
}
if {[llength $movable]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength [lsort -unique $changed]] nets routed again for repeaters"
    global_route -end_incremental
    detailed_route -droute_end_iter 30 -verbose 0
}
