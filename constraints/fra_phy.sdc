# MODE
# The mode files set sdc_mode, hold the mode pins and then read this file,
# and the layout stages time the two modes as scenes of their own. Read
# alone, as synthesis reads it, it holds both modes at once.
if {![info exists sdc_mode]} {
    set sdc_mode both
}
set_units -time ps -capacitance fF

# CLOCKS
set core_period 941.18
set phy_period 1279.87
set scan_period 10000.0

# The top's clock mux drives scan_clk down the core_clk pin in test mode,
# and the PHY mux takes it from there, so scan_clk has that one source and
# core_clk is not defined in shift.
if {$sdc_mode ne "shift"} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
    set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
}
create_clock -name phy_clk -period $phy_period [get_ports phy_clk]
set_clock_uncertainty -setup 38.40 [get_clocks phy_clk]
set_clock_uncertainty -hold 8.0 [get_clocks phy_clk]
if {$sdc_mode ne "func"} {
    create_clock -name scan_clk -period $scan_period -add [get_ports core_clk]
}
if {$sdc_mode ne "func"} {
    set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
}

if {$sdc_mode eq "both"} {
    # The clock muxes pass either the functional clocks or scan_clk, never
    # both, so no register launches on one group and captures on the other.
    set_clock_groups -logically_exclusive -group {core_clk phy_clk} -group scan_clk
}
if {$sdc_mode ne "shift"} {
    # core_clk reaches the PHY mux's test input too, which carries it only
    # in test mode, where it is scan_clk. The mux cell's arc stays open under
    # case analysis, since its output is not constant.
    set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins u_phy_clock_mux.u_mux/B1]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clocks per side of the partition in this mode. In shift only the scan
# ports carry a budget, as in the specification's limits, so the flow times
# the other ports on their functional clocks alone. On scan_clk they would
# ask for hold buffers that no mode needs.
switch $sdc_mode {
    func {
        set core_clocks core_clk
        set phy_clocks phy_clk
        set reset_clocks {core_clk phy_clk}
    }
    shift {
        set core_clocks {}
        set phy_clocks {}
        set reset_clocks {scan_clk scan_clk}
    }
    default {
        set core_clocks core_clk
        set phy_clocks phy_clk
        set reset_clocks {core_clk phy_clk}
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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


# CORE-SIDE PORTS
# Each of these ports sits between a register here and one in the top, so the
# partition keeps a quarter of the period and the top the rest.
# The minimum delays hold 20 ps of margin for the residual skew to the top's
# port registers and for flat timing, which reads a few ps worse than the
# partition alone. No other endpoint carries it.
set core_share [expr {0.25 * $core_period}]
set core_outside [expr {$core_period - $core_share}]
set core_hold_margin 20.0
set core_inputs [get_ports {blk_valid blk_kind* blk_data* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {dmd_valid dmd_client* dmd_table cfg_ack cfg_rdata* part_ready}]

set add {}
foreach clock $core_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside {*}$add -max $core_outside $core_inputs
    set_input_delay {*}$outside -add_delay -min [expr {-$core_hold_margin}] $core_inputs
    set_output_delay {*}$outside {*}$add -max $core_outside $core_outputs
    set_output_delay {*}$outside -add_delay -min [expr {-$core_hold_margin}] $core_outputs
    set add -add_delay
}

# PHY PORTS
set add {}
foreach clock $phy_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside {*}$add -max 510.0 [get_ports pcs_ready]
    set_input_delay {*}$outside -add_delay -min 0.0 [get_ports pcs_ready]
    set_output_delay {*}$outside {*}$add -max 450.0 [get_ports phy_data*]
    set_output_delay {*}$outside -add_delay -min 0.0 [get_ports phy_data*]
    set add -add_delay
}

# SCAN PORTS
# The scan ports are idle in functional mode, and the functional ports in
# shift.
if {$sdc_mode eq "func"} {
    # Chain 0 holds the core_clk flops and chain 1 the phy_clk flops, so
    # each chain's ports are bounded on the clock of its flops.
    bound_idle_ports core_clk [get_ports {scan_in[0]}] [get_ports {scan_out[0]}]
    bound_idle_ports phy_clk [get_ports {scan_in[1]}] [get_ports {scan_out[1]}]
} else {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 2000.0 [get_ports scan_in*]
    set_input_delay {*}$outside -add_delay -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 2000.0 [get_ports scan_out*]
    set_output_delay {*}$outside -add_delay -min 0.0 [get_ports scan_out*]
}
if {$sdc_mode eq "shift"} {
    bound_idle_ports scan_clk [concat $core_inputs [get_ports pcs_ready]] [concat $core_outputs [get_ports phy_data*]]
}

if {$sdc_mode eq "both"} {
    # The enable changes only between shift and capture, on the scan clock.
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 2000.0 [get_ports scan_en]
    set_input_delay {*}$outside -add_delay -min 0.0 [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous at the pins and enter through synchronizers,
# so a bound replaces the clock's requirement. It counts from the clock's
# edge at the pin, with latency ignored at both ends. The partition keeps a
# quarter of the core_clk period from its pin to each synchronizer's first
# stage and the top's net the rest. In shift the test controller drives the
# resets on scan_clk, and the partition keeps a quarter of the scan period.
if {$sdc_mode eq "shift"} {
    set reset_share [expr {0.25 * $scan_period}]
} else {
    set reset_share [expr {0.25 * $core_period}]
}
set_input_delay -clock [lindex $reset_clocks 0] 0.0 [get_ports core_rst_n]
set_input_delay -clock [lindex $reset_clocks 1] 0.0 [get_ports phy_rst_n]
# Pin to first synchronizer stage, the partition's share
set_max_delay -ignore_clock_latency $reset_share -from [get_ports {core_rst_n phy_rst_n}]
# Reset synchronizers take the hold side
set_false_path -hold -from [get_ports {core_rst_n phy_rst_n}]

# CORE_CLK AND PHY_CLK CROSSINGS
# Gray pointers, reset-status flags and FIFO words read as qualified data.
# Within one core_clk period no pointer bit lands a sample late.
if {$sdc_mode ne "shift"} {
    # Core side to PHY side crossings
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks phy_clk]
    # PHY side to core side crossings
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks phy_clk] -to [get_clocks core_clk]
    # The synchronizers and the FIFO's valid flags settle hold on crossings
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
    # Hold on crossings into core_clk, as above
    set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]
}
