# Top pins in the order of the pin-order file, each edge from the north.
# West pins go on M4 beside the input and output registers. East pins go on
# M6, because the lanes under them take M1 to M5. A pin wired to a macro pin
# (the lanes' scan ports) is drawn level with that pin as far as the order
# allows, and the others keep to an even spread.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_file [file normalize [file dirname [info script]]/../../constraints/cov_engine_tall.pins]
set layers {west M4 east M6}

set edges {west {} east {}}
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

set listed [expr {[llength [dict get $edges west]] + [llength [dict get $edges east]]}]
if {$listed != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - $listed}] ports have no place in the order"
}

# Distance from the core's top of the centre of a macro pin on the port's
# net, or nothing
proc macro_pin_depth {bterm top} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [expr {$top - ([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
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
  foreach position $wanted weight $weights {
    lappend pieces [list $weight [expr {$weight * ($position - $index * $spacing)}] 1]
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

# Positions run down from the core's top edge
set core [$block getCoreArea]
set die [$block getDieArea]
set top [expr {double([$core yMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set height [expr {$top - $bottom}]
foreach {edge x} [list west [expr {double([$die xMin]) / $dbu}] east [expr {double([$die xMax]) / $dbu}]] {
  set pins [dict get $edges $edge]
  set count [llength $pins]
  set step [expr {$height / $count}]
  set spacing [expr {min(1.0, 0.8 * $step)}]

  set wanted {}
  set weights {}
  set drawn 0
  set index 0
  foreach name $pins {
    # The clocks keep their place in the order, as in the release
    set depth [expr {$name in {clk pclk} ? "" : [macro_pin_depth [$block findBTerm $name] $top]}]
    if {$depth eq ""} {
      lappend wanted [expr {($index + 0.5) * $step}]
      lappend weights 0.01
    } else {
      lappend wanted $depth
      lappend weights 1.0
      incr drawn
    }
    incr index
  }
  set depths [fit_in_order $wanted $weights $spacing]

  # Keep the column of pins inside the core's height
  for {set index 0} {$index < $count} {incr index} {
    set low [expr {($index + 0.5) * $spacing}]
    set high [expr {$height - ($count - $index - 0.5) * $spacing}]
    lset depths $index [expr {min(max([lindex $depths $index], $low), $high)}]
  }

  foreach name $pins depth $depths {
    place_pin -pin_name $name -layer [dict get $layers $edge] -location [list $x [expr {$top - $depth}]] -force_to_die_boundary
  }
  puts [format "Engine pins: %d on the %s edge, %d of them level with their macro pins" $count $edge $drawn]
}
