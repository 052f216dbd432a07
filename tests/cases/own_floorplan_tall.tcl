# The die a quarter taller than laid out, as an outline grown to fit its cells
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
    [expr {[$die yMin] + round(1.25 * [$die dy])}]]
