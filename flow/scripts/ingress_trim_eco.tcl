# INGRESS TAPS ON THE ROUTED TREE
# The clock-tree stage puts each lane's first and second entry registers
# 38 ps ahead of the mean core_clk arrival at SS from estimates. On extracted
# wires some groups came out up to 51 ps ahead, past the window of 47.06 ps
# that sign-off gives registers on port paths. Each group whose earliest
# register leads the mean by more than ingress_limit gets the tap size that
# leaves the largest lead under the limit, so that the lead that holds the
# ingress ports is given up no more than needed. The registers' clock slew
# at SS stays under ingress_slew. Taps on one net load each other, so the
# groups are measured again after each round. A group that no size brings
# under the limit, since its tap is already the weakest, gets a buffer in
# front of its tap, and the sizes are tried again.
# Expects timing annotated with extracted wires. The nets of the changed
# taps are routed again and extracted, and the script stops with an error
# where a group is still over the limit.
source $::env(FRA_ROOT)/flow/scripts/clock_procs.tcl
set block [ord::get_db_block]
set ingress_limit 44.0
set ingress_slew 60.0
set ingress_rounds 3
set ingress_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
    BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Core_clk registers that the tree feeds, without gates and macros
proc ingress_mean_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [get_property $pin instance]
        if {[regexp {^ICG} [get_property $inst ref_name]] ||
            [[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc ingress_groups {} {
    set groups {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[regexp {^g_lane\[(\d)\]\.u_ingress\.(first|second)_} [get_full_name $pin] -> lane group]} {
            dict lappend groups "$lane $group" $pin
        }
    }
    if {[dict size $groups] != 16} {
        error "ingress trim: [dict size $groups] entry groups found, not 16"
    }
    return $groups
}

# Lead of a group's mean and earliest register over the mean, and the
# registers' worst clock slew
proc ingress_lead {pins scene mean} {
    set times [lmap pin $pins { scene_arrival $pin $scene core_clk }]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    list [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {$mean - [tcl::mathfunc::min {*}$times]}] $slew
}

# A buffer between a tap and its net of the tree, beside the tap
proc ingress_add_stage {tap name} {
    set block [ord::get_db_block]
    set input [[$tap findITerm A] getNet]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$stage findITerm A] connect $input
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    [$stage findITerm Y] connect $net
    set box [$tap getBBox]
    $stage setLocation [$box xMin] [$box yMin]
    $stage setPlacementStatus PLACED
    $stage setDoNotTouch 1
    global_connect
    list [$input getName] [$net getName]
}

proc ingress_report {scene label} {
    set mean [mean_arrival [ingress_mean_pins] $scene core_clk]
    set worst 0.0
    dict for {key pins} [ingress_groups] {
        lassign $key lane group
        lassign [ingress_lead $pins $scene $mean] average earliest slew
        set tap [[ord::get_db_block] findInst ingress_tap_${lane}_$group]
        puts [format "ingress trim: %s %s lane %d %-6s mean %.1f ps ahead, earliest %.1f, slew %.1f, %s" \
            $label $scene $lane $group $average $earliest $slew [[$tap getMaster] getName]]
        set worst [expr {max($worst, $earliest)}]
    }
    puts [format "ingress trim: %s %s worst %.1f ps ahead of the mean %.1f" $label $scene $worst $mean]
    return $worst
}

set scene [lindex $::env(CORNERS) 0]
ingress_report $scene before
set groups [ingress_groups]

# SIZES AND ROUTING
# A second pass takes the groups that routing the first left over the limit.
for {set pass 1} {$pass <= 2} {incr pass} {
    # SIZES
    set changed {}
    for {set round 1} {$round <= $ingress_rounds} {incr round} {
        set mean [mean_arrival [ingress_mean_pins] $scene core_clk]
        set over 0
        dict for {key pins} $groups {
            lassign $key lane group
            lassign [ingress_lead $pins $scene $mean] average earliest slew
            if {$earliest <= $ingress_limit} {
                continue
            }
            incr over
            set tap [$block findInst ingress_tap_${lane}_$group]
            set kept [[$tap getMaster] getName]
            $tap setDoNotTouch 0
            for {set stages 0} {$stages < 2} {incr stages} {
                set best {}
                foreach master $ingress_masters {
                    $tap swapMaster [[ord::get_db] findMaster $master]
                    lassign [ingress_lead $pins $scene $mean] trial_average trial_earliest trial_slew
                    if {$trial_earliest <= $ingress_limit && $trial_slew <= $ingress_slew &&
                        (![llength $best] || $trial_earliest > [lindex $best 0])} {
                        set best [list $trial_earliest $master]
                    }
                }
                if {[llength $best] || $stages > 0 || [$block findInst ingress_stage_${lane}_$group] ne "NULL"} {
                    break
                }
                foreach name [ingress_add_stage $tap ingress_stage_${lane}_$group] {
                    dict set changed $name 1
                }
                puts [format "ingress trim: round %d lane %d %s gets a buffer ahead of its tap" $round $lane $group]
            }
            if {![llength $best]} {
                $tap swapMaster [[ord::get_db] findMaster $kept]
                $tap setDoNotTouch 1
                error [format "ingress trim: no size of %s brings lane %d %s within %.1f ps of the mean (%.1f ps)" \
                    [$tap getName] $lane $group $ingress_limit $earliest]
            }
            $tap swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            $tap setDoNotTouch 1
            foreach name {A Y} {
                dict set changed [[[$tap findITerm $name] getNet] getName] 1
            }
            puts [format "ingress trim: round %d lane %d %s from %.1f to %.1f ps ahead, %s to %s" \
                $round $lane $group $earliest [lindex $best 0] $kept [lindex $best 1]]
        }
        if {$over == 0} {
            break
        }
    }

    # ROUTING OF THE CHANGED NETS
    # A new size moves the tap's pins, so its two nets lose their wires.
    if {[dict size $changed]} {
        detailed_placement
        global_route -start_incremental
        foreach name [dict keys $changed] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        # Extraction reaches the timer through SPEF.
        write_spef $::env(RESULTS_DIR)/5_2_ingress.spef
        read_spef $::env(RESULTS_DIR)/5_2_ingress.spef
    }
    if {[ingress_report $scene "pass $pass"] <= $ingress_limit} {
        break
    }
}

# CHECK
set worst [ingress_report $scene after]
ingress_report [lindex $::env(CORNERS) 1] after
if {$worst > $ingress_limit} {
    error [format "ingress trim: an entry group leads the mean by %.1f ps at %s, over %.1f" $worst $scene $ingress_limit]
}
