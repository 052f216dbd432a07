# LANE COLUMNS
# Lane K's crossbar output registers sit in a band over partition K's north
# edge, next to its block pins, and lane L's ingress registers in a band
# under the north edge of column L, below its ingress pins. Left to the
# placer, both drifted towards the middle of the strip, where the banks'
# buses meet, and lane 0's block port then crossed half the die inside the
# partition's input budget. The registers are found from the partitions'
# block pins and by their module's name. The placer closes a region to every
# cell outside its group, so each band is only as tall as its registers need
# at half density. The flow sources this file inside a procedure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row 0.27
set density 0.5
set halo 2.5

proc lane_band {name x_low x_high y_edge side insts} {
    upvar row row density density
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set height [expr {$row * ceil($area / $density / ($x_high - $x_low) / $row)}]
    if {$side eq "above"} {
        set y_low $y_edge
        set y_high [expr {$y_edge + $height}]
    } else {
        set y_low [expr {$y_edge - $height}]
        set y_high $y_edge
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return [format "%d registers in %.2f um" [llength $insts] $height]
}

# The register behind a pin, through buffers and inverters
proc register_behind {iterm} {
    for {set step 0} {$step < 4} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fra_phy" || ![regexp {(\d)} [$inst getName] -> lane]} {
        continue
    }
    set box [$inst getBBox]
    set x_low [expr {double([$box xMin]) / $dbu}]
    set x_high [expr {double([$box xMax]) / $dbu}]

    # Crossbar output stage
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[string match blk_* [[$iterm getMTerm] getName]]} {
            set register [register_behind $iterm]
            if {$register eq ""} {
                error "lane columns: no register behind [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lappend registers $register
        }
    }
    set output [lane_band lane${lane}_output $x_low $x_high [expr {double([$box yMax]) / $dbu + $halo}] above $registers]

    # Ingress registers
    set prefix "g_lane\\\[$lane\\\].u_ingress."
    set registers {}
    foreach candidate [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$candidate getName]] &&
            [[$candidate getMaster] isSequential]} {
            lappend registers $candidate
        }
    }
    if {[llength $registers] == 0} {
        error "lane columns: no ingress register of lane $lane"
    }
    set ingress [lane_band lane${lane}_ingress $x_low $x_high [expr {double([$die yMax]) / $dbu - $halo}] below $registers]
    puts "lane $lane: output $output, ingress $ingress"
}
