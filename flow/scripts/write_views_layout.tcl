# LEF, NETLIST AND DEF OF A FINAL DATABASE
read_db $::env(DB)
if {[[ord::get_db_block] getName] ne $::env(LEVEL)} {
    error "$::env(DB) holds [[ord::get_db_block] getName], not $::env(LEVEL)"
}
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# M7 TRACKS FOR THE CHIP
# The abstract obstructs every layer over the whole outline. The stripes
# of M7 that the top keeps for the chip are cut out of that obstruction, so
# that the chip can route over them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}
if {[llength $stripes]} {
    set die [$block getDieArea]
    set rects {}
    set from [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
        lassign $stripe low high
        if {$low > $from} {
            lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($from) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double($low) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < [$die xMax]} {
        lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($from) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set file [open $::env(LEF)]
    set lef [read $file]
    close $file
    set start [string first "\n  OBS" $lef]
    set obstructions [string range $lef $start end]
    set count [regsub {(\n\s*LAYER M7 ;\n)(\s*RECT[^\n]*\n)+} $obstructions "\\1[join $rects \n]\n" obstructions]
    set lef [string range $lef 0 [expr {$start - 1}]]$obstructions
    if {$start < 0 || $count != 1} {
        error "views: the abstract has no single M7 obstruction to cut the stripes from"
    }
    set file [open $::env(LEF) w]
    puts -nonewline $file $lef
    close $file
    puts "views: [llength $stripes] M7 stripes cut out of the abstract's obstruction"
}

# Fill, taps and decaps have no signal pins and stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

# The DEF for extraction and streaming, without routing obstructions, as the
# flow writes its final DEF
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(DEF)
