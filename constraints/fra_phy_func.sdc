set sdc_mode func

# Functional mode: the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their data inputs
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fra_phy.sdc]
