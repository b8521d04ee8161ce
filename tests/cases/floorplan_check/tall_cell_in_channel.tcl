# Bad tall floorplan: one register moved into the channel between lanes 0 and 2
proc lane_instance {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_slice\[$index\].u_lane"} {
      return $inst
    }
  }
  error "tall_cell_in_channel: no lane $index"
}

set lane [[lane_instance 0] getBBox]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$lane xMax] + 2000}] [expr {[$lane yMin] + 27000}]
    break
  }
}
