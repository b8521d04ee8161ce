# Bad top placement: the spare flops of the group nearest the APB
# synchronizers removed, which leaves the synchronizers out of reach of one
set block [ord::get_db_block]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_apb.*.u_sync_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}

set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_sdfh} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $sum_x / $count, $y - $sum_y / $count)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match ${nearest}_sdfh* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "case: spare flops of $nearest removed"
