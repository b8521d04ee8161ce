# Memories ahead of the registers, for hold into them at the fast corner.
# The tree builder balances their clock pins with the registers, each behind
# a leaf buffer of its own. The leaf's input is moved up the tree, one buffer
# at a time, while that brings the pin closer to MEMORY_CLOCK_LEAD ahead of
# the registers' mean arrival, and a buffer left without loads goes.
#
# The release's hook took a move back whenever it overshot the aim by more
# than 10 ps, so a pin stopped anywhere from 10 ps early to a whole buffer
# level (20 to 35 ps at the slow corner) late. With an aim of 25 ps the
# memories came out 11 to 16 ps ahead on the placed tree, and 5 to 6 ps on
# the routed one. Here a move stands when it leaves the pin nearer the aim.
set block [ord::get_db_block]
set lead $::env(MEMORY_CLOCK_LEAD)
estimate_parasitics -placement

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
  expr {[get_property [$pin instance] is_macro] ? [continue] : [late_arrival $pin]}
}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set goal [expr {$mean - $lead}]
puts [format "Memory lead: registers at %.1f ps, memories aimed at %.1f ps" $mean $goal]

set memory_arrivals {}
set kept 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "is_clock == 1"] {
  set iterm [sta::sta_to_db_pin $pin]
  set before [late_arrival $pin]
  set moved 0
  while {[late_arrival $pin] > $goal} {
    set leaf [driver_of [$iterm getNet]]
    if {$leaf eq "" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
      break
    }
    set shared 0
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $leaf && ![[[$load getInst] getMaster] isBlock]} {
        set shared 1
      }
    }
    if {$shared} {
      incr kept
      break
    }
    set leaf_input [[$leaf getInst] findITerm A]
    set above [driver_of [$leaf_input getNet]]
    if {$above eq "" || ![regexp {^(BUF|HB)} [[[$above getInst] getMaster] getName]]} {
      break
    }
    set below [$leaf_input getNet]
    set upstream [[[$above getInst] findITerm A] getNet]

    set miss [expr {[late_arrival $pin] - $goal}]
    $leaf_input disconnect
    $leaf_input connect $upstream
    estimate_parasitics -placement
    if {$goal - [late_arrival $pin] > $miss} {
      $leaf_input disconnect
      $leaf_input connect $below
      estimate_parasitics -placement
      break
    }
    if {[llength [$below getITerms]] == 1} {
      odb::dbInst_destroy [$above getInst]
      odb::dbNet_destroy $below
    }
    incr moved
  }
  lappend memory_arrivals [late_arrival $pin]
  puts [format "Memory lead: %s from %.1f to %.1f ps, %d levels up" \
    [get_full_name $pin] $before [late_arrival $pin] $moved]
}
puts [format "Memory lead: %d memory clock pins at %.1f ps mean, %.1f ps ahead of the registers; %d kept on a leaf shared with registers" \
  [llength $memory_arrivals] [expr {[tcl::mathop::+ {*}$memory_arrivals] / [llength $memory_arrivals]}] \
  [expr {$mean - [tcl::mathop::+ {*}$memory_arrivals] / [llength $memory_arrivals]}] $kept]
