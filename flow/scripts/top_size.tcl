# TOP OUTLINE
# The width is set by the row of eight partitions with their channels, and
# the height by the specification's 3:1 outline, rounded down to whole rows
# so that the die stays within the area fixed at RTL freeze. The strip
# above the row holds the top's cells and banks, and routes over the
# partitions on M6 and M7 only. Its cells, counted with scan twins and 70%
# for the tree, repair and hold buffers, should fill about 60% of it; where
# they would need more, the die grows taller and the report says so.
set channel 5.0
set side_margin 5.4
set south_margin 5.4
set core_margin 1.08
set aspect 3.0
set utilization 0.60
set growth 1.70
set area_limit 59500.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster fra_phy]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

set die_width [expr {2 * $side_margin + 8 * $partition_width + 7 * $channel}]
set die_width [expr {0.432 * ceil($die_width / 0.432)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        if {[$master getName] ne "fra_phy"} {
            set macro_area [expr {$macro_area + $area}]
        }
    } else {
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
            set area [expr {double([$scan getWidth]) * [$scan getHeight] / ($dbu * $dbu)}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed [expr {($cell_area * $growth / $utilization + $macro_area) / ($die_width - 2 * $core_margin)}]
set die_height [expr {0.54 * floor(min($die_width / $aspect, $area_limit / $die_width) / 0.54)}]
set strip_height [expr {$die_height - $south_margin - $partition_height - $core_margin}]
if {$strip_height < $needed} {
    puts [format "top: the strip needs %.1f um, more than the %.1f um that the outline leaves" $needed $strip_height]
    set die_height [expr {0.54 * ceil(($needed + $south_margin + $partition_height + $core_margin) / 0.54)}]
    set strip_height [expr {$die_height - $south_margin - $partition_height - $core_margin}]
}
set strip_area [expr {$strip_height * ($die_width - 2 * $core_margin)}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "top: die %.3f x %.3f um (%.2f:1), strip %.1f um high, %.0f um2 of cells with scan and %.0f um2 of banks fill %.1f%% of it" \
    $die_width $die_height [expr {$die_width / $die_height}] $strip_height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $strip_area}]]
