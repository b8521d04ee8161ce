# Bad compact floorplan: the die 20 um wider, which breaks its fixed size, its
# area (125,463 um2 over 120,070 um2), its width over height (1.674) and its
# core of 8,076 sites
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * [$block getDbUnitsPerMicron]}] [$die yMax]]
