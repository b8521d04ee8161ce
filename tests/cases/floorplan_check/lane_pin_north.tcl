# Bad lane floorplan: in_valid moved from the south edge to the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set left [$box xMin]
set right [$box xMax]
set height [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]
