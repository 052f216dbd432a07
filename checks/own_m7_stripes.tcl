# M7 stripes of the final database, one "low high" line each in database units
read_db $::env(DB)
set file [open $::env(STRIPES) w]
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        puts $file "[$box xMin] [$box xMax]"
    }
}
close $file
