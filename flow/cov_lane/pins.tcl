# Lane pins on the south edge, on M5, where the top's dispatch buses arrive.
# Inputs run from the west, then clock, reset and scan, then outputs.
set block [ord::get_db_block]
set order {
  in_tri in_tile_x in_tile_y in_slot in_index in_valid in_batch_end
  rst_n scan_en scan_in clk scan_out
  out_valid out_batch_end out_slot out_index out_mask
}

proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

set pins {}
foreach base $order {
  set bits [bus_bits $block $base]
  if {![llength $bits]} {
    error "pins: the lane has no port $base"
  }
  lappend pins {*}$bits
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - [llength $pins]}] ports have no place in the order"
}

# Even spread over the core's width
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set left [expr {double([$core xMin]) / $dbu}]
set width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set step [expr {$width / [llength $pins]}]
set index 0
foreach name $pins {
  set x [expr {$left + ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer M5 -location [list $x $bottom] -force_to_die_boundary
  incr index
}
puts "Lane pins: [llength $pins] on the south edge, [format %.3f $step] um apart"
