# ROUTED REPAIR
# The routed clock tree is evened out on extracted parasitics, and then
# setup, hold and the slew and capacitance limits are repaired at both
# corners in both mode scenes, and the nets that change are routed again. The routed database
# of the base run stays as it is; this one is written to the variant's
# results, where filling and the final steps take it up.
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
write_db $::env(RESULTS_DIR)/5_2_route.odb
file copy -force $routed/5_1_grt.sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Report after the round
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
foreach scene $::env(CORNERS) {
    ingress_report $scene final
}
source $::env(FRA_ROOT)/flow/scripts/port_buffers.tcl
check_port_buffers {core_clk reg_clk scan_clk phy_clk0 phy_clk1 phy_clk2 phy_clk3 phy_clk4 phy_clk5 phy_clk6 phy_clk7}
