# Metal-only ECO on a routed database. ECO_START is the level's routed
# database, ECO_CHANGE the committed change, ECO_LAYERS the lowest and highest
# routing layers and ECO_OUTPUT the database written. The change takes spare
# cells (spare_*) and rewires pins, and the stage stops if a cell was added,
# removed, moved or resized. Only the nets whose pins changed lose their
# wires and are routed again.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(ECO_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer

namespace eval eco {
  variable touched {}
  variable used {}
  variable block [ord::get_db_block]

  proc note {text} {
    puts "eco: $text"
  }

  # An instance by its name, with or without the escapes of bus brackets
  proc inst {name} {
    variable block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        return $inst
      }
    }
    error "eco: no instance $name"
  }

  proc net {name} {
    variable block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        return $net
      }
    }
    error "eco: no net $name"
  }

  proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: [$inst getName]/$pin is open"
    }
    return $net
  }

  proc new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
  }

  proc touch {net} {
    variable touched
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }

  # Move one pin to a net; both nets lose their wires
  proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    touch $old
    if {$old ne "NULL"} {
      # a spare group's tie net stays dont_touch once the pin has left it
      set keep [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $keep
    }
    $iterm connect $net
    touch $net
    note "[$inst getName]/$pin to [$net getName]"
  }

  proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
  }

  # The cell that drives a net, past buffers
  proc driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
      set found ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set found [$iterm getInst]
        }
      }
      if {$found eq ""} {
        return ""
      }
      if {![is_repeater $found]} {
        return $found
      }
      set net [pin_net $found A]
    }
    error "eco: no driver found behind [$net getName]"
  }

  # The port behind a net, past buffers, or nothing
  proc port_behind {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set found ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set found [$iterm getInst]
        }
      }
      if {$found eq "" || ![is_repeater $found]} {
        return ""
      }
      set net [pin_net $found A]
    }
    return ""
  }

  # An input port's signal after its input buffer, which stays its only load
  proc port_signal {name} {
    variable block
    set net [[$block findBTerm $name] getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_repeater [[lindex $iterms 0] getInst]]} {
      return [pin_net [[lindex $iterms 0] getInst] Y]
    }
    return $net
  }

  # Inputs that a net reaches, past buffers that feed only scan inputs
  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {[is_repeater $inst] && [scan_only [pin_net $inst Y]]} {
        continue
      }
      lappend found $iterm
    }
    return $found
  }

  proc scan_only {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        set inst [$iterm getInst]
        if {![is_repeater $inst] || ![scan_only [pin_net $inst Y]]} {
          return 0
        }
      }
    }
    return 1
  }

  # The unused spare of a kind nearest to an instance. A spare is unused
  # while every input is on its group's tie net.
  proc spare {master near} {
    variable block
    variable used
    lassign [$near getLocation] x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![regexp {^spare_\d+_\d+_} [$inst getName]]} {
        continue
      }
      if {[lsearch -exact $used $inst] >= 0} {
        continue
      }
      set tied 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" &&
            ![string match spare_*_low [[$iterm getNet] getName]]} {
          set tied 0
        }
      }
      if {!$tied} {
        continue
      }
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no unused $master left"
    }
    lappend used $best
    $best setDoNotTouch 0
    note [format "spare %s (%s), %.1f um from %s" [$best getName] $master \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [$near getName]]
    return $best
  }
}

# Change
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
source $::env(ECO_CHANGE)

# Metal only: every cell as it was, and none added
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] ||
      $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [array size placed]} {
  error "eco: the change added, moved or resized $moved cells"
}

# Routing of the touched nets
global_route -start_incremental
foreach net $eco::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 \
  -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt

puts "eco: [llength $eco::touched] nets rerouted, [llength $eco::used] spare cells taken, 0 cells added"
foreach net $eco::touched {
  puts "eco: rerouted [$net getName]"
}
write_db $::env(ECO_OUTPUT)
