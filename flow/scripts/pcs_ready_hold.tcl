# PCS_READY HOLD
# The flow's two-mode constraints carry scan_clk to each partition's
# phy_clk pin as a generated clock, which hides phy_clkK there, so the hold
# of pcs_readyK into partition K is timed only in functional mode at
# sign-off. The port's buffer reached the pin in 12 ps at FF, 1.6 ps short
# of the partition view's hold arc and the uncertainty. Two buffers ahead of
# the pin add about 20 ps against 770 ps of setup slack, and are kept from
# repair. The flow sources this file inside a procedure.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fra_phy" || ![regexp {(\d)} [$inst getName] -> lane]} {
        continue
    }
    set iterm [$inst findITerm pcs_ready]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "pcs_ready hold: no pin shape of [$inst getName]/pcs_ready"
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach step {1 2} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/pcs_ready] \
            -location $location -buffer_name pcs_ready_hold${lane}_$step -net_name pcs_ready_hold${lane}_$step]
    }
}
foreach inst [$block getInsts] {
    if {[string match pcs_ready_hold* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
