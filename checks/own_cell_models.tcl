# KIT CELL MODELS FOR EVERY THRESHOLD
# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells have
# the same function, so each module is written again under their names. The
# files repeat the user primitives, which are kept once.
set source_dir [lindex $argv 0]
set output [lindex $argv 1]

set files [lsort [glob $source_dir/asap7sc7p5t_*_RVT_TT_*.v]]
lappend files $source_dir/empty.v
set primitives {}
set modules {}
foreach path $files {
    set stream [open $path]
    set kind ""
    while {[gets $stream line] >= 0} {
        if {$kind eq "" && [regexp {^(primitive|module)\s+(\w+)} $line -> kind name]} {
            set body {}
        }
        if {$kind eq ""} {
            continue
        }
        lappend body $line
        if {[regexp "^end$kind" $line]} {
            if {$kind eq "primitive" && ![dict exists $primitives $name]} {
                dict set primitives $name [join $body \n]
            } elseif {$kind eq "module" && [regexp {_ASAP7_75t_R$} $name]} {
                dict set modules $name [join $body \n]
            }
            set kind ""
        }
    }
    close $stream
}
if {![dict size $modules]} {
    puts stderr "no cell models in $source_dir"
    exit 1
}

set stream [open $output w]
puts $stream "`timescale 1ns/10ps"
dict for {name text} $primitives {
    puts $stream $text\n
}
foreach vt {R L SL} {
    dict for {name text} $modules {
        regsub {_ASAP7_75t_R\M} $text _ASAP7_75t_$vt text
        puts $stream $text\n
    }
}
close $stream
puts "[dict size $modules] cells in three thresholds, [dict size $primitives] primitives"
