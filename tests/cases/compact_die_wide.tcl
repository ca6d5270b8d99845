# The die is drawn 200 um wider than the core and its margins, which takes
# its area and aspect outside the goals.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
                     [expr {[$die xMax] + 200 * [$block getDbUnitsPerMicron]}] [$die yMax]]
