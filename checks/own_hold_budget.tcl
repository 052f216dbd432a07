# HOLD BUFFER BUDGET
# The flow's report classes each hold buffer by cause, and the level's
# buffers may take 8% of its standard-cell area.
if {![file readable $::env(DB)]} {
    puts "FAIL: missing input $::env(DB)"
    exit 1
}
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
source $::env(FRA_ROOT)/flow/scripts/hold_report.tcl

foreach name {total cell_area count taken} {
    if {![info exists $name]} {
        puts "FAIL: the hold report left no figure $name"
        exit 1
    }
}
if {$cell_area <= 0} {
    puts "FAIL: $level has no standard-cell area"
    exit 1
}
set share [expr {100.0 * $total / $cell_area}]
set buffers [tcl::mathop::+ {*}[dict values $count]]
if {$share > 8.0} {
    puts [format "FAIL: %s hold buffers take %.2f%% of standard-cell area, over 8%%" $level $share]
    exit 1
}
puts [format "PASS: %s hold buffers (%d) take %.2f%% of standard-cell area" $level $buffers $share]
