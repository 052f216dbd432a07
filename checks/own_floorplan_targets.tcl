# OUTLINE, THRESHOLD SHARE, UTILIZATION AND CHANNELS
# The die may take 3,100 um2 for a partition and 59,500 um2 for the top,
# and the top's outline is held to 2.9:1 to 3.1:1 for the chip's slot of
# about 3:1. SLVT cells may be 35% of a level's cells. The partition is
# filled to 58% within a point, and the partitions stand in a row with
# channels of 10 um at most between them.
set level $::env(LEVEL)
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

set layout $::env(DB)
if {![file readable $layout]} {
    puts "FAIL: missing input $layout"
    exit 1
}
if {[file extension $layout] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
    if {$level eq "fra_top"} {
        read_lef $::env(PHY_LEF)
    }
    read_def $layout
} else {
    read_db $layout
}
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# OUTLINE
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
set area_limit [dict get {fra_phy 3100.0 fra_top 59500.0} $level]
puts [format "%s: die %.3f x %.3f um, %.1f um2 against %.0f um2, aspect %.3f:1" $level $die_width $die_height \
    $die_area $area_limit [expr {$die_width / $die_height}]]
if {$die_area > $area_limit} {
    fail [format "%s die area %.1f um2 is over %.0f um2" $level $die_area $area_limit]
}
if {$level eq "fra_top"} {
    set aspect [expr {$die_width / $die_height}]
    if {$aspect < 2.9 || $aspect > 3.1} {
        fail [format "%s aspect %.3f:1 is outside 2.9:1 to 3.1:1" $level $aspect]
    }
}

# CELLS
# Fillers and decaps fill space and count neither as cells nor as area.
# Taps count as area, as in the floorplan check, but not as cells.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[regexp {^fra_phy} [$master getName]]} {
            lappend partitions $inst
        }
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TAPCELL} [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL: $level has no standard cells"
    exit 1
}

# THRESHOLDS
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s: %d cells, %d SLVT, %.1f%% against 35%%" $level $cells $slvt $share]
if {$share > 35.0} {
    fail [format "SLVT cells are %.1f%% of the %s cells" $share $level]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "%s: %.1f um2 of cells in %.1f um2 of core outside macros, %.1f%%" $level $cell_area \
    [expr {$core_area - $macro_area}] $utilization]
if {$level eq "fra_phy" && abs($utilization - 58.0) > 1.0} {
    fail [format "partition utilization %.1f%% is not 58%% within a point" $utilization]
}

# CHANNELS
# The partitions are taken from west to east, and each gap is the distance
# between two neighbours' outlines.
if {$level eq "fra_top"} {
    if {[llength $partitions] != 8} {
        fail "[llength $partitions] partitions placed, not 8"
    }
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set widest 0.0
    set previous ""
    foreach inst $row {
        set box [$inst getBBox]
        if {$previous ne ""} {
            set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
            set overlap [expr {min([$box yMax], [$previous yMax]) - max([$box yMin], [$previous yMin])}]
            puts [format "channel %s to %s: %.2f um" [$last getName] [$inst getName] $gap]
            if {$overlap <= 0} {
                fail "[$last getName] and [$inst getName] are not side by side"
            }
            if {$gap < 0.0 || $gap > 10.0} {
                fail [format "channel of %.2f um between %s and %s" $gap [$last getName] [$inst getName]]
            }
            set widest [expr {max($widest, $gap)}]
        }
        set previous $box
        set last $inst
    }
    puts [format "%s: widest channel %.2f um against 10 um" $level $widest]
}

if {$failures} {
    puts "FAIL: $level floorplan targets, $failures failures"
    exit 1
}
puts "PASS: $level floorplan targets"
