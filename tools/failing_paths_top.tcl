# FAILING PATHS BY CAUSE
# Each failing setup end of the top in the func scene at SS, split by the
# router into logic, wire and clock skew on extracted parasitics, then
# summed by register group (the end's register with every index taken
# out, so that the lanes and banks of one register share a group).
source $::env(FRA_ROOT)/flow/scripts/top_scenes.tcl
top_parasitics extraction
set out $::env(OUT)
file mkdir [file dirname $out]
report_failing_paths -scene slow -format tsv -bits -file $out.tsv

# SUMMARY BY REGISTER GROUP
# Skew is the capture clock less the launch clock, so a negative value is
# time that the path loses. Wire over best is the wire delay beyond what
# the best wires over the same distance would take.
set file [open $out.tsv]
set header [split [gets $file] \t]
set groups {}
set all {}
while {[gets $file line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] {
        dict set row $key $value
    }
    dict lappend groups [regsub -all {\[\d+\]} [dict get $row register] {[*]}] $row
    lappend all $row
}
close $file

set columns {skew logic buffer wire best_wire detour}
set summary [open $out.csv w]
puts $summary "end_group,ends,worst_slack,total_slack,[join [lmap column $columns { string cat mean_ $column }] ,],mean_wire_over_best,start_groups"
dict set groups "all failing ends" $all
foreach group [dict keys $groups] {
    set rows [dict get $groups $group]
    set count [llength $rows]
    set slacks [lmap row $rows { dict get $row slack }]
    set fields [list $group $count [tcl::mathfunc::min {*}$slacks] [format %.1f [tcl::mathop::+ {*}$slacks]]]
    foreach column $columns {
        lappend fields [format %.2f [expr {[tcl::mathop::+ {*}[lmap row $rows { dict get $row $column }]] / $count}]]
    }
    set over [lmap row $rows { expr {[dict get $row wire] - [dict get $row best_wire]} }]
    lappend fields [format %.1f [expr {[tcl::mathop::+ {*}$over] / $count}]]
    lappend fields [join [lsort -unique [lmap row $rows { regsub -all {\[\d+\]} [dict get $row start_register] {[*]} }]] " "]
    puts $summary [join [lmap field $fields { expr {[string match {*[, ]*} $field] ? "\"$field\"" : $field} }] ,]
}
close $summary
puts "failing paths: [llength $all] ends, summary in $out.csv"
