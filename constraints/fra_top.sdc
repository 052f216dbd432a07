# MODE
# Each mode's file sets sdc_mode and holds the mode pins, and then reads
# this one. The flow times the two modes as scenes of their own.
if {![info exists sdc_mode] || $sdc_mode ni {func shift}} {
    error "fra_top.sdc: read it through fra_top_func.sdc or fra_top_shift.sdc"
}
set_units -time ps -capacitance fF

# CLOCKS
set core_period 941.18
set phy_period 1279.87
set reg_period 4000.0
set scan_period 10000.0
set lanes {0 1 2 3 4 5 6 7}

# The top's root muxes pass scan_clk in shift.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 120.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk reg_clk}]
foreach lane $lanes {
    create_clock -name phy_clk$lane -period $phy_period [get_ports phy_clk$lane]
}
set_clock_uncertainty -setup 38.40 [get_clocks phy_clk*]
set_clock_uncertainty -hold 8.0 [get_clocks phy_clk*]
if {$sdc_mode eq "shift"} {
    foreach lane $lanes {
        # In test mode each partition's PHY mux passes its core_clk pin, so
        # phy_clkK clocks nothing, as core_clk and reg_clk stop at the root
        # muxes. The partition's view does not show that mux.
        set_sense -type clock -stop_propagation -clocks [get_clocks phy_clk$lane] [get_pins u_phy$lane/phy_clk]
    }
}
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# In test mode each partition's PHY side takes scan_clk from its core_clk
# pin, through a mux inside the partition that its timing view does not
# show. The view times that side from its phy_clk pin, so scan_clk is
# carried there from the core_clk pin. Created once the tree stands, since
# the tree builder stops on a second clock at a pin.
set scan_phy_clocks {}
if {$sdc_mode ne "func" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach lane $lanes {
        # The partition's PHY mux in shift, as seen at its phy_clk pin
        create_generated_clock -name scan_clk_phy$lane -source [get_pins u_phy$lane/core_clk] \
            -master_clock scan_clk -divide_by 1 -add [get_pins u_phy$lane/phy_clk]
        lappend scan_phy_clocks scan_clk_phy$lane
    }
    set_clock_uncertainty -setup 300.0 [get_clocks $scan_phy_clocks]
    set_clock_uncertainty -hold 8.0 [get_clocks $scan_phy_clocks]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clocks per interface in this mode. In shift only the scan ports carry a
# budget, as in the specification's limits.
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
    bound_idle_ports scan_clk [concat $ingress_inputs $register_inputs [get_ports pcs_ready*]] \
        [concat [get_ports ing_ready*] $register_outputs [get_ports phy_data*]]
}

# RESETS
# The resets are asynchronous at the pins and enter through synchronizers,
# so a bound replaces the clock's requirement. It counts from the clock's
# edge at the pin, with latency ignored at both ends. Each synchronizer's
# first stage sees a change within one core_clk period, of which the net to
# a partition pin takes three quarters and the partition the rest. In shift
# the test controller drives the resets on scan_clk with the scan ports'
# 2.0 ns, and the rest of the scan period is split the same way.
if {$sdc_mode eq "shift"} {
    set reset_delay 2000.0
    set reset_period $scan_period
} else {
    set reset_delay 0.0
    set reset_period $core_period
}
set reset_bound [expr {$reset_period - $reset_delay}]
set partition_reset_bound [expr {0.75 * $reset_period - $reset_delay}]
set reset_ports [get_ports {core_rst_n reg_rst_n phy_rst_n*}]
set partition_reset_pins [get_pins {u_phy*/core_rst_n u_phy*/phy_rst_n}]

set_input_delay -clock [expr {$sdc_mode eq "shift" ? "scan_clk" : "core_clk"}] $reset_delay [get_ports core_rst_n]
set_input_delay -clock [expr {$sdc_mode eq "shift" ? "scan_clk" : "reg_clk"}] $reset_delay [get_ports reg_rst_n]
foreach lane $lanes {
    set_input_delay -clock [expr {$sdc_mode eq "shift" ? "scan_clk" : "phy_clk$lane"}] $reset_delay [get_ports phy_rst_n$lane]
}
# The top's own synchronizers within the whole period
set_max_delay -ignore_clock_latency $reset_bound -from $reset_ports
# Partition pins within the top's share
set_max_delay -ignore_clock_latency $partition_reset_bound -from $reset_ports -to $partition_reset_pins
# Reset synchronizers take the hold side
set_false_path -hold -from $reset_ports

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
