set sdc_mode shift

# Shift mode: the clock muxes pass scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fra_phy.sdc]
