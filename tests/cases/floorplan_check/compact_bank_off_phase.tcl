# Bad compact floorplan: lane 0's bank moved one site (54 nm) west, off its
# released x phase of 0.216 um in the 0.432 um period
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq "g_slice\[0\].u_bank.u_macro"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - round(0.054 * [$block getDbUnitsPerMicron])}] $y
  }
}
