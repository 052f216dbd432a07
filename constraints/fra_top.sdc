# MODE
# The flow reads this file alone and times both modes at once, so that shift
# paths get hold repair. The mode files set sdc_mode and hold the pins constant.
if {![info exists sdc_mode]} {
    set sdc_mode both
}
set_units -time ps -capacitance fF

# CLOCKS
set core_period 941.18
set phy_period 1279.87
set reg_period 4000.0
set scan_period 10000.0
set lanes {0 1 2 3 4 5 6 7}

# The top's root muxes pass scan_clk in shift. Each partition's PHY side
# then runs on scan_clk through a mux of its own, which the partition's
# timing view does not show, so in shift the view takes scan_clk at its
# phy_clk pin.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 120.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk reg_clk}]
if {$sdc_mode ne "shift"} {
    foreach lane $lanes {
        create_clock -name phy_clk$lane -period $phy_period [get_ports phy_clk$lane]
    }
    set_clock_uncertainty -setup 38.40 [get_clocks phy_clk*]
    set_clock_uncertainty -hold 8.0 [get_clocks phy_clk*]
}
if {$sdc_mode eq "func"} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
} else {
    create_clock -name scan_clk -period $scan_period -add [get_ports {scan_clk phy_clk*}]
}
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

if {$sdc_mode eq "both"} {
    # The clock muxes pass either the functional clocks or scan_clk, never
    # both, so no register launches on one group and captures on the other.
    set_clock_groups -logically_exclusive -group [get_clocks {core_clk reg_clk phy_clk*}] -group [get_clocks scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clocks per interface in this mode. In shift only the scan ports carry a
# budget, as in the specification's limits, so the flow times the other
# ports on their functional clocks alone. On scan_clk they would ask for
# hold buffers that no mode needs.
switch $sdc_mode {
    func {
        set core_clocks core_clk
        set reg_clocks reg_clk
        set phy_clocks {}
    }
    shift {
        set core_clocks {}
        set reg_clocks {}
        set phy_clocks {}
    }
    default {
        set core_clocks core_clk
        set reg_clocks reg_clk
        set phy_clocks {}
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The banks have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# Timing views of a level are written without port drivers, which the model
# would otherwise count into every arc.
if {![info exists sdc_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports that carry nothing in a mode are bounded like asynchronous pins, so
# that no path through them goes unchecked.
proc bound_idle_ports {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside 0.0 $inputs
    set_output_delay {*}$outside 0.0 $outputs
    # Idle inputs, bounded
    set_max_delay -ignore_clock_latency 2000.0 -from $inputs
    # Idle inputs need no hold
    set_false_path -hold -from $inputs
    # Idle outputs, bounded
    set_max_delay -ignore_clock_latency 2000.0 -to $outputs
    # Idle outputs need no hold
    set_false_path -hold -to $outputs
}


# INGRESS PORTS
set ingress_inputs [get_ports {ing_valid* ing_client* ing_data*}]
set add {}
foreach clock $core_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside {*}$add -max 420.0 $ingress_inputs
    set_input_delay {*}$outside -add_delay -min 0.0 $ingress_inputs
    set_output_delay {*}$outside {*}$add -max 400.0 [get_ports ing_ready*]
    set_output_delay {*}$outside -add_delay -min 0.0 [get_ports ing_ready*]
    set add -add_delay
}

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set add {}
foreach clock $reg_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside {*}$add -max 2000.0 $register_inputs
    set_input_delay {*}$outside -add_delay -min 0.0 $register_inputs
    set_output_delay {*}$outside {*}$add -max 2000.0 $register_outputs
    set_output_delay {*}$outside -add_delay -min 0.0 $register_outputs
    set add -add_delay
}

# PHY PORTS
# Lane K's ports are timed on phy_clkK.
foreach lane $lanes {
    set add {}
    set clocks $phy_clocks
    if {$sdc_mode ne "shift"} {
        set clocks [linsert $clocks 0 phy_clk$lane]
    }
    foreach clock $clocks {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside {*}$add -max 510.0 [get_ports pcs_ready$lane]
        set_input_delay {*}$outside -add_delay -min 0.0 [get_ports pcs_ready$lane]
        set_output_delay {*}$outside {*}$add -max 450.0 [get_ports phy_data$lane*]
        set_output_delay {*}$outside -add_delay -min 0.0 [get_ports phy_data$lane*]
        set add -add_delay
    }
}

# SCAN PORTS
# The scan ports are idle in functional mode, and the functional ports in
# shift.
if {$sdc_mode eq "func"} {
    bound_idle_ports core_clk [get_ports scan_in*] [get_ports scan_out*]
} else {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 2000.0 [get_ports scan_in*]
    set_input_delay {*}$outside -add_delay -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 2000.0 [get_ports scan_out*]
    set_output_delay {*}$outside -add_delay -min 0.0 [get_ports scan_out*]
}
if {$sdc_mode eq "shift"} {
    bound_idle_ports scan_clk [concat $ingress_inputs $register_inputs [get_ports pcs_ready*]] [concat [get_ports ing_ready*] $register_outputs [get_ports phy_data*]]
}

if {$sdc_mode eq "both"} {
    # The enable changes only between shift and capture, on the scan clock.
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 2000.0 [get_ports scan_en]
    set_input_delay {*}$outside -add_delay -min 0.0 [get_ports scan_en]
}

# RESETS
# The resets are asynchronous at the pins and enter through synchronizers.
# The input delays give the paths a start, and the bound below replaces the
# clock's requirement.
set core_reset_clock [expr {$sdc_mode eq "shift" ? "scan_clk" : "core_clk"}]
set reg_reset_clock [expr {$sdc_mode eq "shift" ? "scan_clk" : "reg_clk"}]
set outside [at_mean_arrival $core_reset_clock]
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
set outside [at_mean_arrival $reg_reset_clock]
set_input_delay {*}$outside 0.0 [get_ports reg_rst_n]
foreach lane $lanes {
    set outside [at_mean_arrival [expr {$sdc_mode eq "shift" ? "scan_clk" : "phy_clk$lane"}]]
    set_input_delay {*}$outside 0.0 [get_ports phy_rst_n$lane]
}
# Each synchronizer's first stage within one core_clk period of the pin
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n phy_rst_n*}]
# Reset synchronizers take the hold side
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n phy_rst_n*}]

# REG_CLK AND CORE_CLK CROSSINGS
# The request is synchronized into core_clk, and the acknowledge back into
# reg_clk, with address and data held stable meanwhile. One core_clk period
# keeps every bit inside the synchronizers' settling time.
if {$sdc_mode ne "shift"} {
    # Register port into core_clk
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Acknowledge and read data into reg_clk
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
    # Handshake hold is settled by the synchronizers
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Handshake hold, the other way
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}
