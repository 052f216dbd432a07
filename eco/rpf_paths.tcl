# PATHS THROUGH THE 1.2 CELLS
# One level at one corner in one mode, timed from its final netlist and
# parasitics. The new cells are those of the 1.2 netlist that the 1.1
# netlist lacks, so the patch cells, their registers and the repair buffers
# all count without a list of names.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} {
        fail "missing input $path"
    }
    return $path
}

# Instance names of a netlist as the router writes it, master, name and
# the opening of the pin list on one line. Escaped names lose their
# backslash, as the timer gives them.
proc netlist_instances {path} {
    set file [open [need $path]]
    set names {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> name]} {
            dict set names [string range $name [string equal [string index $name 0] \\] end] 1
        }
    }
    close $file
    return $names
}

# DESIGN
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
if {$level eq "fra_top"} {
    read_lef [need $platform/lef/fakeregfile_64x64.lef]
    read_lef [need $::env(PHY_LEF)]
} else {
    unset -nocomplain ::env(MACRO_VIEWS)
}
foreach file [library_files $corner] {
    read_liberty [need $file]
}
read_verilog [need $::env(NETLIST)]
link_design $level
read_spef [need $::env(SPEF)]

# NEW CELLS
set after [netlist_instances $::env(NETLIST)]
set before [netlist_instances $::env(BEFORE_NETLIST)]
set cells {}
foreach cell [get_cells *] {
    dict set cells [get_full_name $cell] $cell
}
if {[dict size $cells] != [dict size $after]} {
    fail "[dict size $after] instances read from the netlist's text, [dict size $cells] linked"
}
set new_cells {}
dict for {name -} $after {
    if {![dict exists $before $name]} {
        lappend new_cells [dict get $cells $name]
    }
}
set removed [llength [lmap name [dict keys $before] {
    if {[dict exists $after $name]} continue
    set name
}]]
puts "$level: [dict size $before] cells in 1.1, [dict size $after] in 1.2, [llength $new_cells] new, $removed removed"
if {![llength $new_cells]} {
    fail "no cell of $::env(NETLIST) is new against $::env(BEFORE_NETLIST)"
}

# Registers are timed from their clock pin and to their data pins, other
# cells through their outputs.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set new_registers {}
set new_outputs {}
foreach cell $new_cells {
    set name [get_full_name $cell]
    puts "new: $name ([get_property $cell ref_name])"
    if {[dict exists $registers $name]} {
        lappend new_registers $cell
    } else {
        lappend new_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}

# PARASITICS
# A new cell's loaded output without parasitics means that the SPEF is of
# another layout.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    dict set unannotated [string trim $line] 1
}
foreach cell $new_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[dict exists $unannotated [get_full_name $pin]] && $net ne ""
            && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            fail "[get_full_name $pin] drives a load without parasitics"
        }
    }
}

set ::clock_tree_built 1
suppress_message STA 1010
read_sdc [need $::env(FRA_ROOT)/constraints/${level}_$mode.sdc]

# WORST PATH PER ENDPOINT
# The worst path of each endpoint that starts at, ends at or passes through
# a new cell, each way taken on its own and the worst kept.
set queries {}
if {[llength $new_registers]} {
    lappend queries [list -from $new_registers] [list -to $new_registers]
}
if {[llength $new_outputs]} {
    lappend queries [list -through $new_outputs]
}
set row [list $level $::env(CORNER_NAME) $mode]
foreach side {max min} check {setup hold} {
    set worst {}
    foreach query $queries {
        foreach path_end [find_timing_paths -path_delay $side {*}$query -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set endpoint [get_full_name [sta::path_end_property $path_end endpoint]]
            set slack [expr {[$path_end slack] * 1e12}]
            if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
                dict set worst $endpoint $slack
            }
        }
    }
    if {![dict size $worst]} {
        fail "no $check path through a new cell of $level at $corner in $mode"
    }
    lassign [lsort -stride 2 -index 1 -real $worst] least_end least
    puts [format "%s %s %s: worst %.1f ps at %s, %d endpoints" $corner $mode $check $least $least_end [dict size $worst]]
    lappend row [format %.1f $least] $least_end [dict size $worst]
}

set file [open $::env(ROW) w]
puts $file [format "%-8s %-6s %-6s %8s %-40s %9s %8s %-40s %9s" {*}$row]
close $file
