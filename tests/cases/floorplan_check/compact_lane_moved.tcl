# Bad compact floorplan: lane 3 moved 2.592 um (six 0.432 um periods, so on
# its x phase) east, which widens its west channel from 7.614 um past 10 um
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "g_slice\[3\].u_lane"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(2.592 * [$block getDbUnitsPerMicron])}] $y
  }
}
