# SETUP REPAIR AT PLACEMENT
# Setup is repaired once the cells are legal, so that the paths left failing
# at placement are those that only the RTL can shorten. Hold waits for the
# clock tree.
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FRA_ROOT)/flow/scripts/port_buffers.tcl
keep_port_buffers

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
