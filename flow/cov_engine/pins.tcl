# Top pins in the order of the pin-order file, each edge from the west.
# South pins go on M5 above the input and output registers. North pins go on
# M7, because the lanes below them take M1 to M5. A pin wired to a macro pin
# (the lanes' scan ports) is drawn over that pin as far as the order allows,
# and the others keep to an even spread.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_file [file normalize [file dirname [info script]]/../../constraints/cov_engine.pins]
set layers {south M5 north M7}

set edges {south {} north {}}
set order [open $pin_file]
foreach line [split [read $order] \n] {
  if {[llength $line] == 2} {
    lassign $line name edge
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of the pin-order file is no port"
    }
    dict lappend edges $edge $name
  }
}
close $order

set listed [expr {[llength [dict get $edges south]] + [llength [dict get $edges north]]}]
if {$listed != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - $listed}] ports have no place in the order"
}

# Centre of a macro pin on the port's net, or nothing
proc macro_pin_x {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
  return ""
}

# Weighted least squares under the order, pins at least spacing apart: the
# positions less their index times the spacing may not fall, so adjacent
# pieces that do are pooled at their weighted mean.
proc fit_in_order {wanted weights spacing} {
  set pieces {}
  set index 0
  foreach x $wanted weight $weights {
    lappend pieces [list $weight [expr {$weight * ($x - $index * $spacing)}] 1]
    while {[llength $pieces] > 1} {
      lassign [lindex $pieces end-1] weight_1 sum_1 count_1
      lassign [lindex $pieces end] weight_2 sum_2 count_2
      if {$sum_1 / $weight_1 <= $sum_2 / $weight_2} {
        break
      }
      set pieces [lreplace $pieces end-1 end \
        [list [expr {$weight_1 + $weight_2}] [expr {$sum_1 + $sum_2}] [expr {$count_1 + $count_2}]]]
    }
    incr index
  }
  set fitted {}
  set index 0
  foreach piece $pieces {
    lassign $piece weight sum count
    for {set member 0} {$member < $count} {incr member} {
      lappend fitted [expr {$sum / $weight + $index * $spacing}]
      incr index
    }
  }
  return $fitted
}

set core [$block getCoreArea]
set die [$block getDieArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set width [expr {$right - $left}]
foreach {edge y} [list south [expr {double([$die yMin]) / $dbu}] north [expr {double([$die yMax]) / $dbu}]] {
  set pins [dict get $edges $edge]
  set count [llength $pins]
  set step [expr {$width / $count}]
  set spacing [expr {min(1.0, 0.8 * $step)}]

  set wanted {}
  set weights {}
  set drawn 0
  set index 0
  foreach name $pins {
    # The clocks keep their place in the order: anchored to the first macro
    # clock pin on their net, clk went to the east and came 62 ps later to
    # every register
    set x [expr {$name in {clk pclk} ? "" : [macro_pin_x [$block findBTerm $name]]}]
    if {$x eq ""} {
      lappend wanted [expr {$left + ($index + 0.5) * $step}]
      lappend weights 0.01
    } else {
      lappend wanted $x
      lappend weights 1.0
      incr drawn
    }
    incr index
  }
  set places [fit_in_order $wanted $weights $spacing]

  # Keep the row of pins inside the core's width
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {$left + ($index + 0.5) * $spacing}]
    set high [expr {$right - ($count - $index - 0.5) * $spacing}]
    lset places $index [expr {min(max([lindex $places $index], $low), $high)}]
  }

  foreach name $pins x $places {
    place_pin -pin_name $name -layer [dict get $layers $edge] -location [list $x $y] -force_to_die_boundary
  }
  puts [format "Engine pins: %d on the %s edge, %d of them over their macro pins" $count $edge $drawn]
}
