# Metal-only ECO on a routed database. ECO_START is the level's routed
# database, ECO_CHANGE the committed change, ECO_LAYERS the lowest and highest
# routing layers and ECO_OUTPUT the database written. The change takes spare
# cells (spare_*) and rewires pins, and the stage stops if a cell was added,
# removed, moved or resized. A taken spare flop joins the nearest scan chain
# of its clock through eco::stitch_scan. Only the nets whose pins changed
# lose their wires and are routed again.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(ECO_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer

namespace eval eco {
  variable touched {}
  variable used {}
  variable block [ord::get_db_block]

  # A chain must not end on a synchronizer's first stage, whose output may
  # feed its second stage and nothing else, so no flop goes in after one.
  # ECO_SYNCHRONIZER_FIRST is the flow's pattern for those flops.
  variable synchronizer_first [expr {[info exists ::env(ECO_SYNCHRONIZER_FIRST)] ? $::env(ECO_SYNCHRONIZER_FIRST) : ""}]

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

  # The port behind a net, past buffers, or nothing. Repair leaves scan_en's
  # tree over twenty buffers deep at the top.
  proc port_behind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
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

  # Clock port behind a clock pin's net, through buffers, inverters and clock gates
  proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  # The scan input after a flop: the one SI pin that its QN reaches through
  # buffers and inverters. Nothing where the chain ends at a port, forks or
  # stops.
  proc scan_next {flop} {
    set pending [list [pin_net $flop QN]]
    set seen {}
    set stops {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[lsearch -exact $seen $net] >= 0} {
        continue
      }
      lappend seen $net
      foreach bterm [$net getBTerms] {
        lappend stops [list port $bterm]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend stops [list flop $iterm]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    lassign [lindex $stops 0] kind stop
    if {[llength $stops] != 1 || $kind ne "flop"} {
      return ""
    }
    return $stop
  }

  # Stitch a taken spare flop into the nearest chain of its clock: SI from the
  # scan net after the nearest chain flop, whose next SI moves to the spare's
  # QN, and SE from that flop's SE net. Returns the flop it follows.
  proc stitch_scan {flop} {
    variable block
    variable synchronizer_first
    set clock [clock_port [pin_net $flop CLK]]
    if {$clock eq ""} {
      error "eco: no clock port behind [$flop getName]"
    }

    # Chain flops by distance
    lassign [$flop getLocation] x y
    set candidates {}
    foreach inst [$block getInsts] {
      if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {$synchronizer_first ne "" && [string match $synchronizer_first [$inst getName]]} {
        continue
      }
      set si [[$inst findITerm SI] getNet]
      if {$si eq "NULL" || [string match spare_*_low [$si getName]]} {
        continue
      }
      lassign [$inst getLocation] cx cy
      lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
    }

    # The nearest on the same clock whose chain goes on to another flop. The
    # last flop of a chain is passed over, so that no scan output changes net.
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance after
      if {[clock_port [pin_net $after CLK]] ne $clock} {
        continue
      }
      set next [scan_next $after]
      if {$next eq ""} {
        continue
      }
      set enable [pin_net $after SE]
      set enable_port [port_behind $enable]
      if {$enable_port eq ""} {
        error "eco: SE of [$after getName] comes from no port"
      }
      set next_flop [$next getInst]
      connect $flop SI [$next getNet]
      connect $next_flop SI [pin_net $flop QN]
      connect $flop SE $enable
      note [format "scan %s on %s after %s (%.1f um), before %s, SE from %s (%s)" \
        [$flop getName] $clock [$after getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] \
        [$next_flop getName] [$enable getName] $enable_port]
      return $after
    }
    error "eco: no chain flop on $clock for [$flop getName]"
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
