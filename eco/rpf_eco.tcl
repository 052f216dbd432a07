# RELEASE 1.2 ECO
# The netlist patch of one level (RPF_PATCH) is applied to its 1.1 routed
# database (RPF_START). Every start cell keeps its place, the patch cells
# take free sites beside the cells that they connect to, new registers join
# the nearest scan chain, and only the nets that the patch touched are
# routed again. Paths that still fail are repaired on those nets and cells
# alone, by sizing and buffers. The database is written under a working
# name and renamed only after the checks at the end pass; filling and the
# final steps follow in the flow.
set routed_db $::env(RESULTS_DIR)/5_2_route.odb
set unchecked_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
file delete -force $routed_db $unchecked_db
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RPF_START)
set ::clock_tree_built 1
source $::env(FRA_ROOT)/flow/scripts/mode_scenes.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FRA_ROOT)/flow/scripts/via_resistance.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set cell_limit $::env(RPF_CELL_LIMIT)

# START STATE
# Places, sizes and connections of the start, against which the patch is
# counted and the nets to route again are found
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# A patch cell starts at the mean of the cells that it connects to and
# is legalized later, so it lands in the nearest free sites.
proc new_cell {name master connections} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    set xs {}
    set ys {}
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        # Clock and reset nets span the block and say nothing of the place.
        if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 12} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst && [[$iterm getInst] isPlaced]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        $inst setPlacementStatus PLACED
        return $inst
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A register with no placed neighbour but its clock starts beside one of
# its group.
proc move_near {inst_name neighbour_name} {
    [find_inst $inst_name] setLocation {*}[[find_inst $neighbour_name] getLocation]
}

proc reconnect {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# A tie cell that held a register at a constant in 1.1 goes with its net.
proc retire_tie {inst_name} {
    set inst [find_inst $inst_name]
    set output [lindex [lsearch -all -inline -not -exact [lmap pin {L H} {
        set iterm [$inst findITerm $pin]
        expr {$iterm eq "NULL" ? "" : [$iterm getNet]}
    }] ""] 0]
    foreach iterm [$output getITerms] {
        $iterm disconnect
    }
    if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
    }
    odb::dbNet_destroy $output
    odb::dbInst_destroy $inst
    puts "eco: $inst_name retired"
}

# The net driven by the inverter on a register's QN, which carries its
# true value
proc inverted_output {inst_name} {
    foreach iterm [[pin_net $inst_name QN] getITerms] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "eco: no inverter on $inst_name/QN"
}

# SCAN
# A new register goes into the chain just ahead of a register of the same
# clock, which then shifts from it.
proc stitch_before {new_name neighbour_name} {
    set previous [pin_net $neighbour_name SI]
    [[find_inst $new_name] findITerm SI] connect $previous
    [[find_inst $new_name] findITerm SE] connect [pin_net $neighbour_name SE]
    reconnect $neighbour_name SI [pin_net $new_name QN]
    puts "eco: $new_name stitched ahead of $neighbour_name"
}

# PATCH
foreach inst [$block getInsts] {
    $inst setPlacementStatus FIRM
}
source $::env(RPF_PATCH)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        lappend added [$inst getName]
    }
}
puts "eco: [llength $added] cells added by the patch"

# Only the patch cells and nets that the patch touched can change from
# here on.
proc touched_nets {} {
    global block start_nets start_places
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $start_nets $name] ||
            [dict get $start_nets $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
            dict set changed $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [dict get $start_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    }
    dict keys $changed
}

proc limit_repair {} {
    global block start_places
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst [$block getInsts] {
        if {![dict exists $start_places [$inst getName]]} {
            unset_dont_touch [get_cells -quiet [$inst getName]]
        }
    }
    foreach name [touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            unset_dont_touch [get_nets $name]
        }
    }
}

# A clock net that gained a sink is a little slower at every register on
# it. Each such register whose hold slack on the extracted wires falls
# under the margin gets one buffer in front of its D input, which the
# estimates of the repair would overdo.
proc clock_hold_pins {margin} {
    global block
    set pins {}
    foreach name [touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set data [[$iterm getInst] findITerm D]
            if {[$iterm isInputSignal] && $data ne "NULL" && [$data getNet] ne "NULL"} {
                set pin [get_pins [[$iterm getInst] getName]/D]
                if {[get_property $pin slack_min] < $margin} {
                    lappend pins [[$iterm getInst] getName]
                }
            }
        }
    }
    return $pins
}

set pads 0
proc pad_hold {registers} {
    global pads
    foreach register $registers {
        set net [pin_net $register D]
        set padded [new_net rpf_net_hold_$pads]
        reconnect $register D $padded
        new_cell rpf_eco_hold_$pads BUFx2_ASAP7_75t_R [list A $net Y $padded]
        puts "eco: $register padded for hold"
        incr pads
    }
}

proc route_touched {} {
    global block
    set names [touched_nets]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $names] nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_rpf_drc.rpt -verbose 1
}

proc read_extracted {} {
    global rules
    extract_parasitics -ext_model_file $rules
    # Extraction reaches the timer through SPEF.
    write_spef $::env(RESULTS_DIR)/5_2_rpf.spef
    read_spef $::env(RESULTS_DIR)/5_2_rpf.spef
}

# PLACE AND ROUTE
global_route
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental
route_touched
read_extracted
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: routed patch setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# REPAIR
# Hold is repaired to a few ps over the limit, as the flow's and
# sign-off's extractions can differ by that much.
set hold_margin 2.0
set padded [clock_hold_pins $hold_margin]
# Rounds stop early once hold is met and setup gains no more, which is
# left to the threshold swaps below.
set previous ""
for {set round 1} {$round <= 3 && ($setup < 0 || $hold < 0 || [llength $padded])} {incr round} {
    if {$previous ne "" && $hold >= 0 && ![llength $padded] && $setup < $previous + 1.0} {
        break
    }
    set previous $setup
    global_route -start_incremental
    pad_hold $padded
    limit_repair
    estimate_parasitics -global_routing
    if {$setup < 0} {
        repair_timing -setup
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    detailed_placement
    global_route -end_incremental
    route_touched
    read_extracted
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set padded [clock_hold_pins $hold_margin]
    puts [format "eco: after repair round %d setup %.1f ps, hold %.1f ps, %d registers under the hold margin" \
        $round $setup $hold [llength $padded]]
}

# THRESHOLD SWAPS
# Where a start register's own path is too long for the gate that the patch
# puts in front of it, cells of that path take the SLVT twin of their master, which has the
# same footprint, so nothing moves and no wire changes. Each step takes the
# swap that gains the most on the worst path and keeps hold met.
proc fast_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    expr {$twin eq "NULL" ? "" : $twin}
}

proc swap_worst_path {} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set candidates {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && [fast_twin [[$inst getMaster] getName]] ne ""} {
            dict set candidates [$inst getName] $inst
        }
    }
    set start [worst_slack -max]
    set best {}
    dict for {name inst} $candidates {
        set master [$inst getMaster]
        $inst swapMaster [fast_twin [$master getName]]
        set gain [expr {[worst_slack -max] - $start}]
        if {[worst_slack -min] >= 0 && $gain > 0 && (![llength $best] || $gain > [lindex $best 1])} {
            set best [list $inst $gain]
        }
        $inst swapMaster $master
    }
    if {![llength $best]} {
        return 0
    }
    lassign $best inst gain
    set from [[$inst getMaster] getName]
    $inst swapMaster [fast_twin $from]
    puts [format "eco: %s from %s to %s, %+.1f ps" [$inst getName] $from [[$inst getMaster] getName] $gain]
    return 1
}

# The swaps go on to a small margin, since sign-off's extraction can read
# a few ps more than the flow's.
set setup_margin 5.0
for {set step 0} {$step < 40 && [worst_slack -max] < $setup_margin} {incr step} {
    if {![swap_worst_path]} {
        break
    }
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: after threshold swaps setup %.1f ps, hold %.1f ps" $setup $hold]

foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setPlacementStatus [expr {[dict exists $start_status $name] ? [dict get $start_status $name] : "PLACED"}]
}
file mkdir $::env(RESULTS_DIR)
write_db $unchecked_db

# CHECKS
set moved {}
set removed {}
set resized {}
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[lindex $place 0] ne [$inst getLocation]} {
        lappend moved $name
    } elseif {[lindex $place 1] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set added [lmap inst [$block getInsts] {
    expr {[dict exists $start_places [$inst getName]] ? [continue] : [$inst getName]}
}]
puts "eco: added [llength $added], removed [llength $removed] ([join $removed {, }]), resized [llength $resized], moved [llength $moved]"
puts "eco: added cells [join [lsort $added] {, }]"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
if {[llength $moved]} {
    error "eco: start cells moved: [join $moved {, }]"
}
if {[llength $added] > $cell_limit} {
    error "eco: [llength $added] cells added, over $cell_limit"
}
if {$setup < 0 || $hold < 0} {
    error [format "eco: setup %.1f ps, hold %.1f ps after repair" $setup $hold]
}
set drc [open $::env(REPORTS_DIR)/5_2_rpf_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
if {$violations} {
    error "eco: $violations routing violations"
}

file rename -force $unchecked_db $routed_db
