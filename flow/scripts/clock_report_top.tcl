# CORE_CLK ARRIVALS
# Late clock arrival at every core_clk sink of the top, by group: the top's
# registers on each partition's branch, the other registers, the banks'
# clock pins, and each partition's core_clk pin plus the insertion that its
# timing view gives, which stands for the partition's flops in flat timing.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
set corner $::env(CORNER)
read_db $::env(DB)
read_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(FRA_ROOT)/constraints/fra_top_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)]} {
    source $::env(FRA_ROOT)/flow/scripts/via_resistance.tcl
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    # Extraction reaches the timer through SPEF.
    write_spef [file join [pwd] build clock_report.spef]
    read_spef [file join [pwd] build clock_report.spef]
} else {
    estimate_parasitics -placement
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

proc arrival {pin kind} {
    set value [get_property $pin arrival_${kind}_rise]
    if {$value eq "INF" || $value eq "-INF" || $value eq ""} {
        return ""
    }
    return $value
}

# GROUPS
set groups {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fra_phy"} {
        set pin [get_pins -quiet "[$inst getName]/core_clk"]
        set late [arrival $pin max]
        set early [arrival $pin min]
        if {$late eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        set insertion [view_insertion $partition_view $slew]
        dict lappend groups "partition pins" [list $early $late]
        dict lappend groups "partition flops (view)" \
            [list [expr {$early + [dict get $insertion min]}] [expr {$late + [dict get $insertion max]}]]
    } elseif {$master eq "fakeregfile_64x64"} {
        foreach name {rclk wclk} {
            set pin [get_pins -quiet "[$inst getName]/$name"]
            set late [arrival $pin max]
            if {$late ne ""} {
                dict lappend groups "bank pins" [list [arrival $pin min] $late]
            }
        }
    } elseif {[regexp {^SDFH|^DFF} $master]} {
        set clock [$inst findITerm CLK]
        if {[$clock getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        set late [arrival $pin max]
        if {$late eq ""} {
            continue
        }
        set group "registers, [branch [$clock getNet]]"
        dict lappend groups $group [list [arrival $pin min] $late]
    }
}

# REPORT
puts "core_clk arrivals at $corner (ps)"
puts [format "%-26s %6s %8s %8s %8s" group sinks earliest mean latest]
set flat_low ""
set flat_high ""
foreach group [lsort [dict keys $groups]] {
    set items [dict get $groups $group]
    set lows [lmap item $items {lindex $item 1}]
    set highs [lmap item $items {lindex $item 1}]
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    set mean [expr {[tcl::mathop::+ {*}$highs] / [llength $highs]}]
    puts [format "%-26s %6d %8.1f %8.1f %8.1f" $group [llength $items] $low $mean $high]
    if {$group in {"partition pins" "registers, reg_clk"}} {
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
