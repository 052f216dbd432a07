# PARTITION OUTLINE
# The core is as high as its cells need at the specification's 58%
# utilization. Each register is counted at the area of its scan twin, and the
# clock tree and repair buffers are allowed 10% on top, as in the
# architecture's floorplan estimate.
# The width is what the row of eight partitions leaves within a 3:1 outline
# of the area fixed at RTL freeze: 422.5 um, less the top's side margins of
# 5.4 um and seven channels of 5 um, is 47.09 um a partition, or a core of
# 104 sites.
set utilization 0.58
set growth 1.10
set margin 1.08
set top_area 59500.0
set top_aspect 3.0
set side_margin 5.4
set channel 5.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set core_area [expr {$cell_area * $growth / $utilization}]
set site_pitch 0.432
set row_pitch 0.54
set top_width [expr {sqrt($top_area * $top_aspect)}]
set partition_width [expr {($top_width - 2 * $side_margin - 7 * $channel) / 8}]
set core_width [expr {$site_pitch * round(($partition_width - 2 * $margin) / $site_pitch)}]
set core_height [expr {$row_pitch * ceil($core_area / $core_width / $row_pitch)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "partition: %.1f um2 of cells with scan, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
