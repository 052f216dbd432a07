# ROUTED REPAIR
# The routed clock tree is evened out on extracted parasitics, and then
# setup, hold and the slew and capacitance limits are repaired at both
# corners in both mode scenes, and the nets that change are routed again. The routed database
# of the base run stays as it is; this one is written to the variant's
# results, where filling and the final steps take it up.

# The database is written under a working name and takes the stage's name
# only once every check at the end has passed: a stage that stopped on a
# check leaves no database that a later make could take as done.
set routed_db $::env(RESULTS_DIR)/5_2_route.odb
set unchecked_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
file delete -force $routed_db $unchecked_db
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed [file join [file dirname $::env(RESULTS_DIR)] base]
read_db $routed/5_2_route.odb
set ::clock_tree_built 1
source $::env(FRA_ROOT)/flow/scripts/mode_scenes.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FRA_ROOT)/flow/scripts/via_resistance.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# The routed tree is evened out by skew alone. Routing leaves the branches
# that feed the partition pins and their port registers some 100 ps after
# the rest at SS, which kept 133 ps of setup from the demand table that the
# repair could not win back when the tree was kept as built. Evening it
# costs hold buffers where it takes back the early ingress taps.
repair_clock_tree -max_skew 40 -useful_skew 0 -no_timing -judge_by skew -rounds 4 -more_rounds \
    -extract_args [list -ext_model_file $rules]
extract_parasitics -ext_model_file $rules -for_timing
source $::env(FRA_ROOT)/flow/scripts/ingress_trim_eco.tcl
source $::env(FRA_ROOT)/flow/scripts/bank_clock_eco.tcl
source $::env(FRA_ROOT)/flow/scripts/partition_clock_eco.tcl
repair_routed_timing -rounds 6 -hold_margin 10 \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter 30]

# The fixes read slews on extracted wires, not the repair's own.
extract_parasitics -ext_model_file $rules -for_timing
source $::env(FRA_ROOT)/flow/scripts/eco_fix_top.tcl
# The scan-out links lose their wire load, so a flop's functional branch on
# the same output gets faster, and a strong driver's buffer adds a stage to
# the data paths behind it: up to three more rounds repair the hold and
# setup that these move (-9 ps of hold at FF in shift on a 170 um link; one
# round that mended -5.2 ps of setup was undone for the hold it broke).
repair_routed_timing -rounds 3 -hold_margin 10 \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -droute_end_iter 30]

file mkdir $::env(RESULTS_DIR)
write_db $unchecked_db

# CHECKS
# Each check that the stage makes on its way is made again on the final
# layout, after the last repair rounds, and the stage stops at the first
# that fails.
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
# The test nets count as sign-off reads them.
set slews [slew_violators]
set remaining [regexp -all -line {\(VIOLATED\)$} $slews]
if {$remaining} {
    puts $slews
    error "eco: $remaining pins over the slew limit, test nets included"
}
set ingress_worst [ingress_report [lindex $::env(CORNERS) 0] final]
ingress_report [lindex $::env(CORNERS) 1] final
if {$ingress_worst > $ingress_limit} {
    error [format "eco: an entry group leads the mean by %.1f ps on the final layout, over %.1f" $ingress_worst $ingress_limit]
}
set partition_worst [partition_report [lindex $::env(CORNERS) 0] final]
partition_report [lindex $::env(CORNERS) 1] final
if {$partition_worst > $partition_early} {
    error [format "eco: a partition clock pin is %.1f ps before the median on the final layout, over %.1f" $partition_worst $partition_early]
}
source $::env(FRA_ROOT)/flow/scripts/port_buffers.tcl
if {![check_port_buffers {core_clk reg_clk scan_clk phy_clk0 phy_clk1 phy_clk2 phy_clk3 phy_clk4 phy_clk5 phy_clk6 phy_clk7}]} {
    error "eco: ports without a buffer on the final layout"
}

# Every check passed: the database takes the stage's name.
file rename -force $unchecked_db $routed_db
file copy -force $routed/5_1_grt.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
