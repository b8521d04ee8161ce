# Bad tall floorplan: the die 20 um wider, which breaks its area, its height
# over width and, at the floorplan, its utilization
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20000}] [$die yMax]]
