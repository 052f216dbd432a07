# TOP IN THE FLOW'S SCENES
# A database of the top with the flow's corners and its func and shift
# scenes, each from its mode's constraints, and the flow's wire values.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
set ::env(CORNERS) {slow fast}
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::env(FRA_FUNC_SDC) $::env(FRA_ROOT)/constraints/fra_top_func.sdc
set ::env(FRA_SHIFT_SDC) $::env(FRA_ROOT)/constraints/fra_top_shift.sdc
set ::env(ESTIMATES_FROM_RULES) 1

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    set ::env([string toupper $corner]_LIB_FILES) [library_files $corner]
    foreach file [library_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(FRA_FUNC_SDC)
source $::env(FRA_ROOT)/flow/scripts/mode_scenes.tcl

# PARASITICS
# placement: the estimates of the placement and clock-tree stages, which
# follow the extraction rules as in the flow. global_routing: the global routes with the layers'
# and vias' values. extraction: the routed metal, cuts included.
proc is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc top_parasitics {kind} {
    switch $kind {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extraction {
            source $::env(FRA_ROOT)/flow/scripts/via_resistance.tcl
            extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
            # Extraction reaches the timer through SPEF.
            set spef [file join $::env(FRA_ROOT) build parasitics_[pid].spef]
            write_spef $spef
            read_spef $spef
            file delete $spef
        }
        default {
            error "parasitics: no such source $kind"
        }
    }
    puts "parasitics: $kind"
}
