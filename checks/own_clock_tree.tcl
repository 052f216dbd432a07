# CLOCK INSERTION AND SKEW
# Insertion is the clock's arrival at each sink from its port, without the
# timing derates, so that it is the tree's own delay at this corner. Skew is
# the spread of insertion over the sinks that a limit names. core_clk is
# held to 595 ps and to 100 ps of skew over the top's registers, the banks
# and the partitions' flops together. Each phy_clkK feeds one partition
# alone and is held to 350 ps and 80 ps there.
source $::env(FRA_ROOT)/checks/own_flat_load.tcl
unset_timing_derate
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Limits in ps
set core_insertion 595.0
set core_skew 100.0
set phy_insertion 350.0
set phy_skew 80.0

# Partition of a pin, by the partition's instance path
set prefixes [lmap partition $partitions {string cat [get_full_name $partition] /}]
proc partition_of {name} {
    global prefixes
    foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return [string trimright $prefix /]
        }
    }
    return ""
}

# Insertion at each clock pin of a list, as {name arrival}
proc insertions {clock pins} {
    set found {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail "no arrival of $clock at [get_full_name $pin]"
            continue
        }
        lappend found [list [get_full_name $pin] [expr {double($arrival)}]]
    }
    return $found
}

# One row of figures, and the least and most arrival and the latest sink
proc spread {clock group sinks} {
    global corner
    set sorted [lsort -real -index 1 $sinks]
    set least [lindex $sorted 0 1]
    set most [lindex $sorted end 1]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $sinks {lindex $item 1}]] / [llength $sinks]}]
    puts [format "%-9s %-6s %-22s %6d %9.1f %9.1f %9.1f %8.1f  %s" $clock $corner $group [llength $sinks] \
        $least $mean $most [expr {$most - $least}] [lindex $sorted end 0]]
    list $least $most [lindex $sorted end 0]
}

puts [format "%-9s %-6s %-22s %6s %9s %9s %9s %8s  %s" clock corner sinks count "least ps" "mean ps" "most ps" \
    "skew ps" "latest sink"]

# CORE_CLK
# Both clock pins of every bank are sinks of core_clk.
set bank_pins {}
foreach bank [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
    foreach name {rclk wclk} {
        lappend bank_pins [get_pins [get_full_name $bank]/$name]
    }
}
if {[llength $bank_pins] != 16} {
    fail "[llength $bank_pins] bank clock pins found, not 16"
}
# The register list holds one clock pin of each bank, which is left to the
# banks' own group.
set bank_names [lmap pin $bank_pins {get_full_name $pin}]
set top_sinks {}
set partition_sinks {}
foreach item [insertions core_clk [all_registers -clock core_clk -clock_pins]] {
    set partition [partition_of [lindex $item 0]]
    if {[lindex $item 0] in $bank_names} {
        continue
    } elseif {$partition eq ""} {
        lappend top_sinks $item
    } else {
        lappend partition_sinks $item
        dict incr per_partition $partition
    }
}
set bank_sinks [insertions core_clk $bank_pins]
foreach prefix $prefixes {
    set partition [string trimright $prefix /]
    if {![info exists per_partition] || ![dict exists $per_partition $partition]} {
        fail "core_clk reaches no flop of $partition"
    }
}
if {![llength $top_sinks] || ![llength $partition_sinks] || ![llength $bank_sinks]} {
    fail "core_clk reaches [llength $top_sinks] top registers, [llength $bank_sinks] bank pins and\
        [llength $partition_sinks] partition flops"
} else {
    set worst {}
    foreach {group sinks} [list "top registers" $top_sinks "bank clock pins" $bank_sinks \
        "partition flops" $partition_sinks] {
        lassign [spread core_clk $group $sinks] least most latest
        if {![llength $worst] || $most > [lindex $worst 1]} {
            set worst [list $group $most $latest]
        }
    }
    lassign [spread core_clk "all" [concat $top_sinks $bank_sinks $partition_sinks]] all_least all_most
    set skew [expr {$all_most - $all_least}]
    lassign $worst group most latest
    puts [format "core_clk  %-6s worst insertion %.1f ps at %s (%s)" $corner $most $latest $group]
    if {$most > $core_insertion} {
        fail [format "core_clk insertion %.1f ps at %s (%s) at %s is over %.0f ps" \
            $most $latest $group $corner $core_insertion]
    }
    if {$skew > $core_skew} {
        fail [format "core_clk skew %.1f ps across the hierarchy at %s is over %.0f ps" $skew $corner $core_skew]
    }
}

# REG_CLK
# Figures only, for the port budgets, which count from the mean arrival
set reg_sinks [insertions reg_clk [all_registers -clock reg_clk -clock_pins]]
if {[llength $reg_sinks]} {
    spread reg_clk "top registers" $reg_sinks
}

# PHY_CLKK
# Each PHY clock must reach flops of exactly one partition, and every
# partition must be reached by exactly one PHY clock.
set fed {}
foreach clock [lsort -dictionary [lmap clock [get_clocks phy_clk*] {get_name $clock}]] {
    set inside {}
    set outside 0
    foreach item [insertions $clock [all_registers -clock $clock -clock_pins]] {
        set partition [partition_of [lindex $item 0]]
        if {$partition eq ""} {
            incr outside
        } else {
            dict lappend inside $partition $item
        }
    }
    if {$outside} {
        fail "$clock reaches $outside registers outside the partitions"
    }
    if {[dict size $inside] != 1} {
        fail "$clock reaches flops of [dict size $inside] partitions, not of one"
        continue
    }
    set partition [dict keys $inside]
    dict lappend fed $partition $clock
    lassign [spread $clock "$partition flops" [dict get $inside $partition]] least most
    set skew [expr {$most - $least}]
    if {$most > $phy_insertion} {
        fail [format "%s insertion %.1f ps at %s flops at %s is over %.0f ps" $clock $most $partition $corner \
            $phy_insertion]
    }
    if {$skew > $phy_skew} {
        fail [format "%s skew %.1f ps at %s flops at %s is over %.0f ps" $clock $skew $partition $corner $phy_skew]
    }
}
foreach prefix $prefixes {
    set partition [string trimright $prefix /]
    if {![dict exists $fed $partition] || [llength [dict get $fed $partition]] != 1} {
        fail "$partition is fed by [expr {[dict exists $fed $partition] ? [llength [dict get $fed $partition]] : 0}]\
            PHY clocks, not one"
    }
}

if {$failures} {
    puts "FAIL: clock insertion and skew at $corner, $failures failures"
    exit 1
}
puts "PASS: clock insertion and skew at $corner"
