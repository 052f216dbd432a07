# ECO ON THE ROUTED DATABASE
# Timing is read again from extracted wires with both modes' constraints.
# Where setup or hold still fails, repair works on the routed design with
# wires estimated by the global router, the new and moved cells are
# legalized, and only the nets that changed lose their wires and are routed
# again. The router's database stays as it was written.
# The flow sources this file inside a procedure, ahead of the filler cells.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes

source $::env(FRA_ROOT)/flow/scripts/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Extraction reaches the timer through SPEF.
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_spef $::env(RESULTS_DIR)/5_3_eco.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]

# EARLY BRANCH ON EXTRACTED WIRES
# The placement estimates set the early branch's offsets some ps short of
# the routed ones. Each group buffer whose earliest register now comes more
# than early_limit before the mean of all registers at SS takes the largest
# offset under it, with the clock slew at SS kept under early_slew as in the
# tree step. Sign-off allows 47 ps.
set early_limit 44.0
set early_slew 60.0
set early_scene [lindex $::env(CORNERS) 0]
set early_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}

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

set times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![regexp {^ICG} [get_property [get_property $pin instance] ref_name]]} {
        lappend times [mid_arrival $pin $early_scene]
    }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set trimmed {}
foreach buffer [$block getInsts] {
    if {![regexp {^clkbuf_early_\d+$} [$buffer getName]]} {
        continue
    }
    set pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set offset [expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins {mid_arrival $pin $early_scene}]]}]
    if {$offset <= $early_limit} {
        continue
    }
    set best {}
    foreach master $early_masters {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set trial [expr {$mean - [tcl::mathfunc::min {*}[lmap pin $pins {mid_arrival $pin $early_scene}]]}]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$trial <= $early_limit && $slew <= $early_slew && (![llength $best] || $trial > [lindex $best 0])} {
            set best [list $trial $master]
        }
    }
    if {![llength $best]} {
        error "eco: no size brings [$buffer getName] within $early_limit ps of the mean"
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lappend trimmed [list $buffer [lindex $best 1]]
    puts [format "eco: %s from %.1f to %.1f ps before the mean, %s" [$buffer getName] $offset {*}$best]
}
if {[llength $trimmed]} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco: after the early branch setup %.1f ps, hold %.1f ps" $setup $hold]
}
if {$setup >= 0 && $hold >= 0 && ![llength $trimmed]} {
    puts "eco: nothing to repair"
    return
}

# A round of repair can trade one side for the other once the wires are
# extracted, so up to three rounds are made. The first also routes the
# early branch's buffers again where they changed.
for {set round 1} {$round <= 3 && ($round == 1 || $setup < 0 || $hold < 0)} {incr round} {
    # Nets and places before the repair, with the early buffers at their old sizes
    set before {}
    foreach net [$block getNets] {
        dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    if {$round == 1} {
        foreach item $trimmed {
            lassign $item buffer master
            dict set places [$buffer getName] [list [$buffer getLocation] trimmed]
        }
    }

    global_route
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$setup < 0} {
        repair_timing -setup -repair_tns 100
    }
    if {$hold < 0} {
        repair_timing -hold
    }
    detailed_placement
    global_route -end_incremental

    # Nets that changed or touch a moved cell lose their wires.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
            dict set changed $name 1
        }
    }
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $changed] nets routed again"

    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # Extraction reaches the timer through SPEF.
    write_spef $::env(RESULTS_DIR)/5_3_eco.spef
    read_spef $::env(RESULTS_DIR)/5_3_eco.spef
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco: after round %d setup %.1f ps, hold %.1f ps" $round $setup $hold]
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
