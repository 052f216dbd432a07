# PARTITION VIEWS
# One corner per session, so that each view carries its own corner's
# clock-to-output. The constraints are read without port drivers, which the
# model would otherwise count into every arc.
source $::env(FRA_ROOT)/flow/scripts/libraries.tcl
set corner $::env(CORNER)
set out $::env(ABSTRACT_DIR)
file mkdir $out

set stage $::env(STAGE)
read_db $::env(RESULTS)/$stage.odb
read_libraries $corner
set sdc_timing_view 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(FRA_ROOT)/constraints/fra_phy_func.sdc
# The top derates the views, so they carry none of their own.
unset_timing_derate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[file exists $::env(RESULTS)/$stage.spef]} {
    read_spef $::env(RESULTS)/$stage.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name fra_phy_$corner -cell_name fra_phy $out/fra_phy_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/fra_phy.lef
}
