# Register depth of the lane from its input port registers to its output port
# registers, through the flops of the netlist. CONTROL_PORTS lists the ports
# that carry no record (clock, reset, scan), LIMIT the most cycles allowed.
source [file join [file dirname [info script]] read_design.tcl]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 13}]
set control_ports [expr {[info exists ::env(CONTROL_PORTS)] ? $::env(CONTROL_PORTS) : {clk rst_n scan_en scan_in* scan_out*}}]

proc control_port {name} {
  foreach pattern $::control_ports {
    if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
      return 1
    }
  }
  return 0
}

# Registers a pin reaches through logic: their D inputs and the output ports.
# Scan and enable pins, clock gates and control ports carry no record.
proc reached {pins} {
  set registers {}
  set ports {}
  foreach pin [get_fanout -from $pins -endpoints_only] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      if {[get_property $pin direction] eq "output" && ![control_port $name]} {
        lappend ports $name
      }
    } elseif {[regexp {^(.*)/D$} $name -> register] && [info exists ::is_register($register)]} {
      lappend registers $register
    }
  }
  list [lsort -unique $registers] [lsort -unique $ports]
}

# Register graph
array set is_register {}
foreach cell [all_registers -edge_triggered -cells] {
  set is_register([get_full_name $cell]) 1
}
array set next {}
array set drives_output {}
foreach register [array names is_register] {
  set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
  lassign [reached $outputs] next($register) ports
  if {[llength $ports]} {
    set drives_output($register) $ports
  }
}

set first {}
foreach port [get_ports -filter "direction == input"] {
  if {![control_port [get_full_name $port]]} {
    lappend first {*}[lindex [reached $port] 0]
  }
}
set first [lsort -unique $first]

# State registers
# Registers on a loop, such as the covered masks, hold state across records
# and are no pipeline stage, so paths through them are left out.
proc strong_components {} {
  global next index lowlink on_stack stack counter in_loop
  set counter 0
  set stack {}
  foreach root [array names next] {
    if {[info exists index($root)]} {
      continue
    }
    # iterative Tarjan: frames of node and position in its successor list
    set frames [list [list $root 0]]
    set index($root) $counter
    set lowlink($root) $counter
    incr counter
    lappend stack $root
    set on_stack($root) 1
    while {[llength $frames]} {
      lassign [lindex $frames end] node position
      set successors $next($node)
      if {$position < [llength $successors]} {
        lset frames end 1 [expr {$position + 1}]
        set successor [lindex $successors $position]
        if {![info exists index($successor)]} {
          set index($successor) $counter
          set lowlink($successor) $counter
          incr counter
          lappend stack $successor
          set on_stack($successor) 1
          lappend frames [list $successor 0]
        } elseif {[info exists on_stack($successor)]} {
          set lowlink($node) [expr {min($lowlink($node), $index($successor))}]
        }
        continue
      }
      set frames [lrange $frames 0 end-1]
      if {[llength $frames]} {
        set parent [lindex $frames end 0]
        set lowlink($parent) [expr {min($lowlink($parent), $lowlink($node))}]
      }
      if {$lowlink($node) == $index($node)} {
        set component {}
        while 1 {
          set member [lindex $stack end]
          set stack [lrange $stack 0 end-1]
          unset on_stack($member)
          lappend component $member
          if {$member eq $node} {
            break
          }
        }
        if {[llength $component] > 1 || $node in $next($node)} {
          foreach member $component {
            set in_loop($member) 1
          }
        }
      }
    }
  }
}
array set in_loop {}
strong_components
puts "lane_latency: [array size is_register] registers, [array size in_loop] hold state, [llength $first] input port registers"

# Depths from the input port registers, shortest and longest, over the
# registers that hold no state
array set shortest {}
array set longest {}
set front {}
foreach register $first {
  if {![info exists in_loop($register)]} {
    set shortest($register) 0
    set longest($register) 0
    lappend front $register
  }
}
set order {}
array set pending {}
foreach register [array names next] {
  set pending($register) 0
}
foreach register [array names next] {
  if {[info exists in_loop($register)]} {
    continue
  }
  foreach successor $next($register) {
    if {![info exists in_loop($successor)]} {
      incr pending($successor)
    }
  }
}
set queue {}
foreach register [array names next] {
  if {!$pending($register) && ![info exists in_loop($register)]} {
    lappend queue $register
  }
}
while {[llength $queue]} {
  set queue [lassign $queue register]
  foreach successor $next($register) {
    if {[info exists in_loop($successor)]} {
      continue
    }
    if {[info exists shortest($register)]} {
      set low [expr {$shortest($register) + 1}]
      set high [expr {$longest($register) + 1}]
      if {![info exists shortest($successor)] || $low < $shortest($successor)} {
        set shortest($successor) $low
      }
      if {![info exists longest($successor)] || $high > $longest($successor)} {
        set longest($successor) $high
      }
    }
    if {[incr pending($successor) -1] == 0} {
      lappend queue $successor
    }
  }
}

# Output port registers
set depths {}
set faults {}
foreach register [lsort [array names drives_output]] {
  if {[info exists in_loop($register)]} {
    lappend faults "$register holds state and drives [lindex $drives_output($register) 0]"
  } elseif {![info exists shortest($register)]} {
    lappend faults "$register drives [lindex $drives_output($register) 0] and no input reaches it"
  } else {
    lappend depths $shortest($register) $longest($register)
    if {$shortest($register) != $longest($register)} {
      lappend faults "$register is $shortest($register) to $longest($register) registers deep"
    }
  }
}
set depths [lsort -integer -unique $depths]
puts "lane_latency: [array size drives_output] output port registers, depth [join $depths {, }] cycles"

if {[llength $depths] == 1 && [lindex $depths 0] > $limit} {
  lappend faults "depth [lindex $depths 0] over $limit cycles"
} elseif {[llength $depths] > 1} {
  lappend faults "depths [join $depths {, }] differ"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "FAIL: $fault"
  }
  puts "lane_latency: latency not constant or over $limit cycles"
  exit 1
}
puts "lane_latency: constant latency of [lindex $depths 0] cycles, limit $limit"
