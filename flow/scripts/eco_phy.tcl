# ECO ON THE ROUTED DATABASE
# Timing is read again from extracted wires with the partition's own
# constraints. Where setup or hold still fails, repair works on the routed
# design with wires estimated by the global router, the new and moved cells
# are legalized, and only the nets that changed lose their wires and are
# routed again. The router's database stays as it was written.
# The flow sources this file inside a procedure, ahead of the filler cells.
set block [ord::get_db_block]

foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(FRA_SDC_FILE)

source $::env(FRA_ROOT)/flow/scripts/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Extraction reaches the timer through SPEF.
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_spef $::env(RESULTS_DIR)/5_3_eco.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= 0 && $hold >= 0} {
    puts "eco: nothing to repair"
    return
}

# A round of repair can trade one side for the other once the wires are
# extracted, so up to three rounds are made.
for {set round 1} {$round <= 3 && ($setup < 0 || $hold < 0)} {incr round} {
    # Nets and places before the repair
    set before {}
    foreach net [$block getNets] {
        dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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
