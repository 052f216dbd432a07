# CLOCK TAPS AFTER THE TREE
# Sourced by the clock-tree stage once the tree stands and both modes are
# read, ahead of timing repair. Arrivals are read at the slow corner, in the
# scene of the mode that a tap serves, midway between early and late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source $::env(FRA_ROOT)/flow/scripts/clock_procs.tcl

# INGRESS CAPTURE REGISTERS
# The ingress ports' data counts from the mean clock arrival with a minimum
# delay of 0, while each lane's entry registers, behind the first and second
# gates, take their edge late in the tree. Both gates of each lane are moved
# to a point of the tree where their registers' edge comes ingress_lead ahead
# of the mean at SS, which the hold of the ports needs instead of buffers.
# The lead stays inside the window that the specification gives registers on
# port paths, and above the earliest sink that the skew target allows.
set ingress_lead 38.0
set tolerance 6.0
set mean [mean_clock_arrival core_clk slow]
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[regexp {^g_lane\[(\d)\]\.u_ingress\.(first|second)_} $name -> lane group]} {
        dict lappend clock_pins "$lane $group" $pin
    }
}
dict for {key pins} $clock_pins {
    lassign $key lane group
    set gate [$block findInst "g_lane\[$lane\].u_ingress.u_${group}_gate.u_icg"]
    set gate_clock [$gate findITerm CLK]
    set target [expr {$mean - $ingress_lead}]
    set before [mean_arrival $pins slow core_clk]
    set shift [expr {$before - $target}]
    set gate_target [expr {[scene_arrival [iterm_pin $gate_clock] slow core_clk] - $shift}]
    # The buffer stands beside the driver of a net of the gate's path up the
    # tree, first the one whose edge with the buffer's own delay comes
    # nearest the gate's new arrival, then one level up or down until the
    # registers' mean lands within the tolerance of the target.
    set nets [clock_nets_above $gate_clock]
    set index 0
    set best ""
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set driver [net_driver [lindex $nets $i]]
        set at [expr {[scene_arrival [iterm_pin $driver] slow core_clk] + 25.0}]
        if {$best eq "" || abs($at - $gate_target) < $best} {
            set best [expr {abs($at - $gate_target)}]
            set index $i
        }
    }
    set buffer [tap_pin $gate_clock [lindex $nets $index] ingress_tap_${lane}_$group BUFx6f_ASAP7_75t_R]
    set ::tap_pins $pins
    set after [tune_tap $buffer $nets $index {mean_arrival $::tap_pins slow core_clk} $target $tolerance \
        {BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}]
    $buffer setDoNotTouch 1
    puts [format "clock taps: lane %d %s registers from %.1f to %.1f ps at SS, target %.1f (mean %.1f)" \
        $lane $group $before $after $target $mean]
}

# SHIFT-MODE REGISTER PORT
match_register_port_shift 1
