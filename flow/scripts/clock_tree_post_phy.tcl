# AFTER THE PARTITION'S TREE
# The core-side input registers move to an early branch first. The chains
# are then ordered by leaf, and both modes' constraints are read again, so
# that port budgets count from the tree, and timing is repaired against
# them.
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# EARLY BRANCH FOR THE CORE-SIDE INPUTS
# The top launches the core-side inputs at about the mean arrival, and the
# constraints keep 20 ps of hold margin behind it, so registers clocked at
# the mean need some 35 ps of hold delay at FF. Their clock pins, or the
# clock gates ahead of them, are moved off their leaves onto a branch of
# their own: a trunk buffer from a tree net above the leaves and a buffer
# for each group of registers. The buffers are sized at SS, where the
# offset is about twice that at FF, so that each group's earliest register
# comes early_offset before the mean of all registers. Sign-off allows
# 47 ps on port paths. The placement estimates here read the offsets up to
# 7 ps short of the routed ones, and the ECO trims any group that then
# passes 44 ps. The output registers stay on the tree, where output hold
# is met.
set early_offset 41.0
set early_cluster 12
set early_slew 60.0
set early_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set early_scene [lindex $::env(CORNERS) 0]

# Arrival midway between early and late at one scene, as the port check reads it
proc mid_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Mean arrival over the registers, clock gates aside
proc mean_arrival {scene} {
    set times {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[regexp {^ICG} [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set time [mid_arrival $pin $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Sinks split in halves across their longer side until each group fits a buffer
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {[[$sink getInst] getBBox] xCenter}]
    set ys [lmap sink $sinks {[[$sink getInst] getBBox] yCenter}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "xCenter" : "yCenter"}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[[[$a getInst] getBBox] $axis] - [[[$b getInst] getBBox] $axis]}
    }} $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] [split_sinks [lrange $sorted $half end] $size]
}

# Offset of a group's earliest pin before the mean
proc early_offset_of {pins mean scene} {
    expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins {mid_arrival $pin $scene}]]}
}

# Capture registers, found through the input buffers and any logic
set core_inputs [get_ports {blk_valid blk_kind* blk_data* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set sinks {}
foreach pin [get_fanout -from $core_inputs -endpoints_only] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    # Behind a clock gate, the gate moves.
    set driver [net_driver [$clock getNet]]
    while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [regexp {^ICG} [[$driver getMaster] getName]]} {
        set clock [$driver findITerm CLK]
    }
    dict set sinks [$clock getName] $clock
}
set sinks [dict values $sinks]
puts [format "early branch: %d sinks, mean %.1f ps at %s" [llength $sinks] [mean_arrival $early_scene] $early_scene]

# Tree nets that every sink's path shares, root first, leaves aside
proc tree_path {sink} {
    set path {}
    set driver [net_driver [$sink getNet]]
    while {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set path [linsert $path 0 [[$driver findITerm Y] getNet]]
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    lrange $path 0 end-1
}
set taps [tree_path [lindex $sinks 0]]
foreach sink $sinks {
    set path [tree_path $sink]
    set common 0
    while {$common < [llength $taps] && [lindex $taps $common] eq [lindex $path $common]} {
        incr common
    }
    set taps [lrange $taps 0 [expr {$common - 1}]]
}
puts "early branch: taps [lmap net $taps {$net getName}]"

# A trunk buffer from the first shared net at the sinks' centre, and a buffer a
# group at the group's centre
proc early_buffer {name master input sinks} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach sink $sinks {
        set box [[$sink getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $input
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
set trunk [early_buffer early BUFx8_ASAP7_75t_R [lindex $taps 0] $sinks]
set trunk_net [[$trunk findITerm Y] getNet]
set groups {}
set old_leaves {}
set index 0
foreach group [split_sinks $sinks $early_cluster] {
    set buffer [early_buffer early_$index BUFx8_ASAP7_75t_R $trunk_net $group]
    foreach sink $group {
        dict set old_leaves [[$sink getNet] getName] 1
        $sink disconnect
        $sink connect [[$buffer findITerm Y] getNet]
    }
    lappend groups [list $buffer [lmap sink $group {get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]}]]
    incr index
}

# Leaves left without sinks
foreach name [dict keys $old_leaves] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [net_driver $net]
        odb::dbNet_destroy $net
        puts "early branch: $name removed"
    }
}

# Sizes in rounds until none changes. The trunk takes the tap and size
# that bring the groups' mean offset nearest the target, then each group
# the size that brings its earliest register nearest it. A size whose
# slew at the registers or at the group buffers passes early_slew at SS is
# taken only where every size does, and then the sharpest.
proc group_offsets {groups mean scene} {
    lmap group $groups {early_offset_of [lindex $group 1] $mean $scene}
}
proc worst_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}
set group_inputs [lmap group $groups {get_pins [[lindex $group 0] getName]/A}]
set changed 1
for {set round 1} {$round <= 4 && $changed} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival $early_scene]
    set changed 0
    foreach item [concat [list [list $trunk $group_inputs]] $groups] {
        lassign $item buffer pins
        set previous [list [[$buffer findITerm A] getNet] [[$buffer getMaster] getName]]
        set inputs [expr {$buffer eq $trunk ? $taps : [list [[$buffer findITerm A] getNet]]}]
        set best {}
        foreach tap $inputs {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap
            foreach master $early_masters {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                estimate_parasitics -placement
                if {$buffer eq $trunk} {
                    set offsets [group_offsets $groups $mean $early_scene]
                    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
                } else {
                    set offset [early_offset_of $pins $mean $early_scene]
                }
                set slew [worst_slew $pins]
                set score [expr {$slew > $early_slew ? 1000.0 + $slew : abs($offset - $early_offset)}]
                if {![llength $best] || $score < [lindex $best 0]} {
                    set best [list $score $offset $slew $tap $master]
                }
            }
        }
        lassign $best score offset slew tap master
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        $buffer swapMaster [[ord::get_db] findMaster $master]
        if {[list $tap $master] ne $previous} {
            set changed 1
        }
        puts [format "early branch: round %d, %s %s from %s, %.1f ps before the mean, slew %.1f ps" $round \
            [$buffer getName] $master [$tap getName] $offset $slew]
    }
}

global_connect
detailed_placement
estimate_parasitics -placement
set mean [mean_arrival $early_scene]
foreach group $groups {
    lassign $group buffer pins
    puts [format "early branch: %s earliest %.1f ps before the mean of %.1f ps" [$buffer getName] \
        [early_offset_of $pins $mean $early_scene] $mean]
}

# SCAN ORDER AND CONSTRAINTS
source $::env(FRA_ROOT)/flow/scripts/scan_order.tcl

read_modes
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
