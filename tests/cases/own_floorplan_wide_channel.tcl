# The easternmost partition moved 12 um further east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east ""
foreach inst [$block getInsts] {
    if {[regexp {^fra_phy} [[$inst getMaster] getName]] &&
        ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
        set east $inst
    }
}
lassign [$east getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 12 * $dbu}] $y
