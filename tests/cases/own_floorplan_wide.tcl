# The die a fifth wider and a fifth lower at the same area, as a slot of another shape
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.2 * [$die dx])}] \
    [expr {[$die yMin] + round([$die dy] / 1.2)}]]
