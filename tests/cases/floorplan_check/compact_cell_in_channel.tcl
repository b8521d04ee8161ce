# Bad compact floorplan: one register moved into the channel between lanes 0 and 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "g_slice\[0\].u_lane"} {
    set lane [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$lane xMax] + 2 * $dbu}] [expr {[$lane yMin] + 27 * $dbu}]
    break
  }
}
