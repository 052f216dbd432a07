# PLACEMENT TIMING
set level $::env(LEVEL)
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
read_libraries slow
read_sdc $::env(FRA_ROOT)/constraints/${level}_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$level eq "fra_top"} {
    source $::env(FRA_ROOT)/tools/estimates.tcl
}
estimate_parasitics -placement

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set macro_area 0.0
set thresholds {SL 0 L 0 R 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr thresholds $vt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) - $macro_area}]
puts [format "%s: %d cells, %.1f um2, %.1f%% of the core outside macros" $level $cells $area [expr {100 * $area / $core_area}]]
puts [format "thresholds: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of cells" \
    [expr {100.0 * [dict get $thresholds SL] / $cells}] [expr {100.0 * [dict get $thresholds L] / $cells}] \
    [expr {100.0 * [dict get $thresholds R] / $cells}]]

foreach clock [all_clocks] {
    set name [get_name $clock]
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        lappend failing [expr {[$path_end slack] * 1e12}]
    }
    set setup [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    set hold [find_timing_paths -path_delay min -path_group $name -group_path_count 1]
    puts [format "%-10s setup worst %8.1f ps  TNS %10.1f ps  failing %5d  hold worst %7.1f ps" $name \
        [expr {[llength $setup] ? [[lindex $setup 0] slack] * 1e12 : 0}] [tcl::mathop::+ 0 {*}$failing] [llength $failing] \
        [expr {[llength $hold] ? [[lindex $hold 0] slack] * 1e12 : 0}]]
}

# WORST PATHS
# Slack, cells between the registers, start and end of the worst path to
# each of the worst endpoints of every clock.
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "\n$name: slack (ps), cells, start, end"
    foreach path_end [find_timing_paths -path_delay max -path_group $name -group_path_count 15 -endpoint_path_count 1] {
        set path [$path_end path]
        set pins [$path pins]
        set insts {}
        foreach pin [lrange $pins 1 end-1] {
            set owner [get_cells -quiet -of_objects $pin]
            if {$owner ne ""} {
                dict set insts [get_full_name $owner] 1
            }
        }
        set start [sta::path_end_property $path_end startpoint]
        puts [format "%8.1f %3d  %s  %s" [expr {[$path_end slack] * 1e12}] [expr {max(0, [dict size $insts] - 1)}] \
            [get_full_name $start] [get_full_name [lindex $pins 0]]]
    }
}
