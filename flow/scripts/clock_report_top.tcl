# CORE_CLK ARRIVALS
# Clock arrival at every core_clk sink of the top, by group: the top's
# registers on each partition's branch, the other registers, the banks'
# clock pins, and each partition's core_clk pin plus the insertion that its
# timing view gives, which stands for the partition's flops in flat timing.
# Every arrival is midway between early and late, in the func scene of the
# slow corner. A clock-tree database is timed on the tree builder's own
# estimates and a routed one on its extraction, unless PARASITICS names the
# source or SPEF gives a file.
source $::env(FRA_ROOT)/flow/scripts/top_scenes.tcl
source $::env(FRA_ROOT)/flow/scripts/clock_procs.tcl
set scene [expr {[info exists ::env(SCENE)] ? $::env(SCENE) : "slow"}]
set corner [regsub {_shift$} $scene ""]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)]} {
    top_parasitics $::env(PARASITICS)
} else {
    top_parasitics [expr {[is_routed] ? "extraction" : "placement"}]
}
set block [ord::get_db_block]

# Partition insertion, from the view's clock tree paths (ps), at the slew
# that the tree gives its core_clk pin
proc view_insertion {file slew} {
    set text [read [open $file]]
    set start [string first {pin("core_clk")} $text]
    set insertion {}
    foreach kind {min max} {
        set at [string first "${kind}_clock_tree_path" $text $start]
        regexp -start $at {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $text -> template values
        set values [split $values ,]
        if {[llength $values] == 1} {
            dict set insertion $kind [lindex $values 0]
            continue
        }
        regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
        set index [split $index ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set low [lindex $index [expr {$i - 1}]]
            set high [lindex $index $i]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
                break
            }
        }
        dict set insertion $kind $value
    }
    return $insertion
}
set partition_view ""
foreach view [dict get $::env(MACRO_VIEWS) $corner] {
    if {[string match *fra_phy* $view]} {
        set partition_view $view
    }
}

# Branch of a clock net: the lane of the first tap upstream, or trunk
set branch_of {}
proc branch {net} {
    global branch_of
    set name [$net getName]
    if {[dict exists $branch_of $name]} {
        return [dict get $branch_of $name]
    }
    set result trunk
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^core_clk_tap_(\d)$} [$inst getName] -> lane]} {
            set result "branch $lane"
        } elseif {[string match *reg_clock_mux* [$inst getName]]} {
            set result reg_clk
        } elseif {![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                set pin [[$input getMTerm] getName]
                if {$pin in {A CLK} && [$input getNet] ne "NULL"} {
                    set result [branch [$input getNet]]
                }
            }
        }
    }
    dict set branch_of $name $result
    return $result
}

# GROUPS
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fra_phy"} {
        set pin [get_pins -quiet "[$inst getName]/core_clk"]
        set at [scene_arrival $pin $scene core_clk]
        if {$at eq ""} {
            continue
        }
        set insertion [view_insertion $partition_view [get_property $pin slew_max]]
        dict lappend groups "partition pins" $at
        dict lappend groups "partition flops (view)" \
            [expr {$at + ([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
    } elseif {$master eq "fakeregfile_64x64"} {
        foreach name {rclk wclk} {
            set at [scene_arrival [get_pins -quiet "[$inst getName]/$name"] $scene core_clk]
            if {$at ne ""} {
                dict lappend groups "bank pins" $at
            }
        }
    } elseif {[regexp {^SDFH|^DFF} $master]} {
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL"} {
            continue
        }
        set at [scene_arrival [get_pins -quiet "[$inst getName]/CLK"] $scene core_clk]
        if {$at ne ""} {
            dict lappend groups "registers, [branch [$clock getNet]]" $at
        }
    }
}

# REPORT
puts "core_clk arrivals in $scene, midway between early and late (ps)"
puts [format "%-26s %6s %8s %8s %8s" group sinks earliest mean latest]
set flat_low ""
set flat_high ""
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-26s %6d %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high]
    if {$group eq "partition pins"} {
        continue
    }
    if {$flat_low eq "" || $low < $flat_low} {
        set flat_low $low
    }
    if {$flat_high eq "" || $high > $flat_high} {
        set flat_high $high
    }
}
puts [format "flat: %.1f to %.1f ps, spread %.1f ps" $flat_low $flat_high [expr {$flat_high - $flat_low}]]
