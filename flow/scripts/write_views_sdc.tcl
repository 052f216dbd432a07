# CONSTRAINTS OF ONE MODE IN ONE FILE
# Read as sign-off reads them, on the extracted layout with the tree built,
# so that each port budget counts from the register nearest the mean clock
# arrival at the slow corner.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
read_libraries slow
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The writer gives times and loads in the libraries' units, and names none.
write_sdc -digits 6 $::env(RESOLVED).tmp
set written [open $::env(RESOLVED).tmp]
set resolved [open $::env(RESOLVED) w]
puts $resolved "set_units -time ps -capacitance fF"
puts -nonewline $resolved [read $written]
close $written
close $resolved
file delete $::env(RESOLVED).tmp

# Worst paths of each group, against which the check times the file
with_output_to_variable report {
    report_checks -path_delay min_max -group_path_count 20 -format end -digits 2
}
set paths [open $::env(PATHS) w]
puts -nonewline $paths $report
close $paths
