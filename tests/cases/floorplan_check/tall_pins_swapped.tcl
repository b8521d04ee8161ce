# Bad tall floorplan: tri_data[0] and tri_data[1] trade places on the west edge
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {tri_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {tri_data[1]}] getBPins] 0]
set shift [expr {[[lindex [$second getBoxes] 0] yMin] - [[lindex [$first getBoxes] 0] yMin]}]
foreach {bpin step} [list $first $shift $second [expr {-$shift}]] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]] x1 y1 x2 y2
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
}
