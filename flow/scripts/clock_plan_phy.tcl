# CLOCK PLAN
# core_clk enters at the north centre pin straight from the top's tree.
# phy_clk enters at the south centre, where its scan mux is placed, so that
# the PHY-side tree starts at its pin. Clock wires are priced on M5, the
# layer that the trunks take.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [[lindex [[$block findBTerm phy_clk] getBPins] 0] getBBox]
foreach iterm [[[$block findBTerm phy_clk] getNet] getITerms] {
    set mux [$iterm getInst]
    $mux setLocation [$pin xMin] [expr {[$pin yMax] + round(2.0 * $dbu)}]
    $mux setPlacementStatus PLACED
}
set_wire_rc -clock -layer M5
