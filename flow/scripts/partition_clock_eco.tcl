# PARTITION CLOCK PINS ON THE ROUTED TREE
# The partitions' flops count against the top's registers in the skew
# target, and a partition whose clock pin takes its edge early brings its
# early input branch to the least arrival of the whole hierarchy. On the
# 1.1 layouts two pins came 15 and 23 ps before the median after routing.
# Each pin that arrives more than partition_early ps before the median of
# the eight, at SS in func, takes the size of its driver that brings it
# nearest partition_aim before the median, with the pin's clock slew kept
# under partition_slew. Only a driver that feeds the pin alone is resized,
# so that no top register moves with it. An early pin whose driver feeds
# other sinks first takes a buffer of its own from that driver's net,
# placed beside the pin and routed, and that buffer is then sized.
# Expects timing annotated with extracted wires. The changed nets are routed
# again and extracted, and the script stops with an error where a pin stays
# early.
source $::env(FRA_ROOT)/flow/scripts/clock_procs.tcl
set block [ord::get_db_block]
set partition_early 12.0
set partition_aim 3.0
set partition_slew 60.0
set partition_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fra_phy"} {
            lappend pins [$inst findITerm core_clk]
        }
    }
    if {[llength $pins] != 8} {
        error "partition clock: [llength $pins] partition clock pins found, not 8"
    }
    return $pins
}

proc partition_median {scene} {
    set times [lsort -real [lmap iterm [partition_clock_pins] { scene_arrival [iterm_pin $iterm] $scene core_clk }]]
    expr {([lindex $times 3] + [lindex $times 4]) / 2.0}
}

proc partition_report {scene label} {
    set median [partition_median $scene]
    set worst 0.0
    foreach iterm [partition_clock_pins] {
        set pin [iterm_pin $iterm]
        set early [expr {$median - [scene_arrival $pin $scene core_clk]}]
        set driver [[net_driver [$iterm getNet]] getInst]
        puts [format "partition clock: %s %s %s %.1f ps before the median, slew %.1f, %s" $label $scene \
            [get_full_name $pin] $early [get_property $pin slew_max] [[$driver getMaster] getName]]
        set worst [expr {max($worst, $early)}]
    }
    puts [format "partition clock: %s %s worst %.1f ps before the median %.1f" $label $scene $worst $median]
    return $worst
}

# Routes the named nets again and reads their extracted wires
proc route_changed {names} {
    set block [ord::get_db_block]
    global_connect
    detailed_placement
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # Extraction reaches the timer through SPEF.
    write_spef $::env(RESULTS_DIR)/5_2_partition.spef
    read_spef $::env(RESULTS_DIR)/5_2_partition.spef
}

set scene [lindex $::env(CORNERS) 0]
partition_report $scene before
set median [partition_median $scene]

# OWN BUFFERS
set changed {}
foreach iterm [partition_clock_pins] {
    set pin [iterm_pin $iterm]
    set early [expr {$median - [scene_arrival $pin $scene core_clk]}]
    set net [$iterm getNet]
    if {$early <= $partition_early || [llength [$net getITerms]] == 2} {
        continue
    }
    set name partition_clock_[[$iterm getInst] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $pin_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + round(3.0 * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    dict set changed [$net getName] 1
    dict set changed [$pin_net getName] 1
    puts [format "partition clock: %s, %.1f ps early, takes a buffer of its own from %s" \
        [get_full_name $pin] $early [[[net_driver $net] getInst] getName]]
}
if {[dict size $changed]} {
    route_changed [dict keys $changed]
    partition_report $scene buffered
    set median [partition_median $scene]
}

# SIZES
set changed {}
foreach iterm [partition_clock_pins] {
    set pin [iterm_pin $iterm]
    set early [expr {$median - [scene_arrival $pin $scene core_clk]}]
    if {$early <= $partition_early} {
        continue
    }
    set net [$iterm getNet]
    set driver [[net_driver $net] getInst]
    if {[llength [$net getITerms]] != 2} {
        error [format "partition clock: %s is %.1f ps early and its driver %s feeds other sinks" \
            [get_full_name $pin] $early [$driver getName]]
    }
    set kept [[$driver getMaster] getName]
    $driver setDoNotTouch 0
    set best {}
    foreach master $partition_masters {
        $driver swapMaster [[ord::get_db] findMaster $master]
        set trial [expr {$median - [scene_arrival $pin $scene core_clk]}]
        set slew [get_property $pin slew_max]
        set miss [expr {abs($trial - $partition_aim)}]
        if {$slew <= $partition_slew && $trial >= -5.0 && (![llength $best] || $miss < [lindex $best 0])} {
            set best [list $miss $master $trial]
        }
    }
    if {![llength $best] || [lindex $best 2] > $partition_early} {
        $driver swapMaster [[ord::get_db] findMaster $kept]
        error [format "partition clock: no size of %s brings %s within %.1f ps of the median" \
            [$driver getName] [get_full_name $pin] $partition_early]
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $driver setDoNotTouch 1
    foreach name {A Y} {
        dict set changed [[[$driver findITerm $name] getNet] getName] 1
    }
    puts [format "partition clock: %s from %.1f to %.1f ps before the median, %s to %s" \
        [get_full_name $pin] $early [lindex $best 2] $kept [lindex $best 1]]
}

# ROUTING OF THE CHANGED NETS
if {[dict size $changed]} {
    route_changed [dict keys $changed]
}

# CHECK
if {[partition_report $scene after] > $partition_early} {
    error "partition clock: a partition clock pin stays more than $partition_early ps before the median"
}
partition_report [lindex $::env(CORNERS) 1] after
