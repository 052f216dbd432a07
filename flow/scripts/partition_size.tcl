# PARTITION OUTLINE
# The core is sized from the synthesized cells at the specification's 58%
# utilization. Each register is counted at the area of its scan twin, and the
# clock tree and repair buffers are allowed 10% on top, as in the
# architecture's floorplan estimate.
# The core is 1.41 times as high as it is wide, about 47 x 65 um, so that
# the row of eight partitions with channels of 5 um and the top's strip
# above it make an outline of 3:1 within the area fixed at RTL freeze.
set utilization 0.58
set growth 1.10
set height_to_width 1.41
set margin 1.08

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
set core_width [expr {$site_pitch * ceil(sqrt($core_area / $height_to_width) / $site_pitch)}]
set core_height [expr {$row_pitch * ceil($core_area / $core_width / $row_pitch)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "partition: %.1f um2 of cells with scan, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
