# Bad tall floorplan: cov_ready moved from the west edge to the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm cov_ready] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMin] + 20000}] [expr {[$die yMax] - $width}] [expr {[$die xMin] + 20000 + 72}] [$die yMax]
