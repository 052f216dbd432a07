# MODE SCENES
# Every stage times func and shift as scenes of their own at each corner of
# the flow, each from its mode's constraints with that mode's case analysis.
# The first named mode takes the place of the one that the stage read, so
# the functional constraints are read again here from the project's file.
# The flow's corners keep their names as the func scenes, and shift gets
# CORNER_shift. The flow sources this file in place of its wire values, so
# those come first: the platform's values, and then, where the level asks
# for them, the extraction rules that the routed stage extracts with, which
# every estimate follows from here on.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATES_FROM_RULES)]} {
    source $::env(FRA_ROOT)/tools/estimates.tcl
}
# Routing layers need the floorplan's tracks.
if {[info exists ::env(CLOCK_TRUNK_LAYERS)] && [llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
    source $::env(FRA_ROOT)/tools/clock_routing.tcl
}

proc mode_names {} {
    lmap mode [get_modes] { get_property $mode name }
}

proc read_modes {} {
    # The constraints written after the tree propagate its clocks.
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
        foreach clock [all_clocks] {
            if {[get_property $clock propagated]} {
                set ::clock_tree_built 1
            }
        }
    }
    set files [list func $::env(FRA_FUNC_SDC) shift $::env(FRA_SHIFT_SDC)]

    if {"shift" ni [mode_names]} {
        read_sdc -mode func [dict get $files func]
        set_mode shift
        foreach corner $::env(CORNERS) {
            define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
        }
        read_sdc -mode shift [dict get $files shift]
    } else {
        # A second read replaces only the edges that each command names, so
        # port delays from before the tree, without its reference pin, are
        # cleared first.
        dict for {mode file} $files {
            set_mode $mode
            suppress_message STA 3442
            foreach clock [all_clocks] {
                unset_input_delay -clock $clock [all_inputs]
                unset_output_delay -clock $clock [all_outputs]
            }
            unsuppress_message STA 3442
            read_sdc -mode $mode $file
        }
    }
    set_scene [lindex $::env(CORNERS) 0]
    puts "modes: [join [lmap scene [get_scenes] { get_property $scene name }] {, }]"
}

read_modes
