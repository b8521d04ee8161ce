# Bad tall floorplan: lane 3 moved 1.08 um east, which widens the south row's
# first channel past 10 um and takes the lane out from under lane 2
proc lane_instance {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "g_slice\[$index\].u_lane"} {
      return $inst
    }
  }
  error "tall_lane_moved: no lane $index"
}

set lane [lane_instance 3]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 1080}] $y
