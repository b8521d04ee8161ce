# Bad compact floorplan: tri_data[0] and tri_data[1] trade places on the south edge
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {tri_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {tri_data[1]}] getBPins] 0]
set shift [expr {[[lindex [$second getBoxes] 0] xMin] - [[lindex [$first getBoxes] 0] xMin]}]
foreach {bpin step} [list $first $shift $second [expr {-$shift}]] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]] x1 y1 x2 y2
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
}
