# The die grown to a quarter over the area fixed for its level, as an outline grown to fit its cells
set limit [dict get {fra_phy 3100.0 fra_top 59500.0} $::env(LEVEL)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {round(1.25 * $limit * $dbu * $dbu / [$die dx])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]]
