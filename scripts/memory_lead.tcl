# Memories' clock lead on a routed top at one corner, with hold and setup at their inputs
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {text} {
  puts "memory_lead: FAIL: $text"
  exit 1
}

foreach name {DATABASE CORNER_NAME SPEF SDC AIM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DATABASE SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
if {![dict exists {slow SS fast FF} $::env(CORNER_NAME)]} {
  fail "unknown corner $::env(CORNER_NAME)"
}
set corner $::env(CORNER_NAME)
set speed [dict get {slow SS fast FF} $corner]
set aim $::env(AIM)
if {![string is double -strict $aim]} {
  fail "AIM $aim is not a number"
}

# Cell libraries of the corner
# The kit ships a second, newer SIMPLE library at the fast corner. The flow
# repairs with the first, so each library is named by its date.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${speed}_nldm_${date}.lib*] {
      read_liberty $library
    }
  }
}
foreach library [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
source $platform/setRC.tcl

# Parasitics and constraints
# The constraints measure the registers' mean clock arrival for the port
# budgets as they are read, so the parasitics come first. A load that the
# constraints set is timed only once the parasitics are read again.
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "memory_lead: $corner corner, mode func, parasitics [file tail $::env(SPEF)]"

# Clock arrival at a pin for the rising edge of its clock, as {early late},
# measured as scripts/clock_paths.tcl does
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "([get_name $clock] ^) "
  set at [string first $head $text]
  if {$at >= 0 && [regexp {^r (\S+):(\S+) f (\S+):(\S+)} \
                     [string range $text [expr {$at + [string length $head]}] end] -> rise_early rise_late fall_early fall_late]} {
    if {$rise_early ne "---"} {
      return [list $rise_early $rise_late]
    } elseif {$fall_early ne "---"} {
      return [list $fall_early $fall_late]
    }
  }
  return {}
}

proc midway {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Mean insertion over a set of clock pins, midway between early and late
proc mean_insertion {label clock pins} {
  set times {}
  foreach pin $pins {
    set pin_times [clock_arrival $pin $clock]
    if {![llength $pin_times]} {
      fail "no arrival of [get_name $clock] at [get_full_name $pin] ($label)"
    }
    lappend times [midway $pin_times]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Memories and their clock pins
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "no clock clk in $::env(SDC)"
}
set memories {}
foreach cell [get_cells -quiet -hierarchical *.u_macro*] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend memories $cell
  }
}
if {![llength $memories]} {
  fail "no memory in $::env(DATABASE)"
}
set memory_clock_pins {}
set memory_inputs {}
array set clock_pins_of {}
foreach cell $memories {
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend memory_clock_pins $pin
      lappend clock_pins_of($master) $pin
    } else {
      lappend memory_inputs $pin
    }
  }
}
if {![llength $memory_clock_pins]} {
  fail "no clock reaches the [llength $memories] memories"
}

# Registers, without the clock pins of the lanes and memories, whose own
# trees lie inside them
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::db_to_sta_pin $iterm]
        if {[sta::is_clock $pin]} {
          lappend macro_clock_pins $pin
        }
      }
    }
  }
}
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {$pin ni $macro_clock_pins} {
    lappend registers $pin
  }
}
if {![llength $registers]} {
  fail "no register clock pin on clk"
}

# Lead
set register_mean [mean_insertion registers $clock $registers]
puts [format "memory_lead: registers: mean arrival of clk %.1f ps at %d clock pins" $register_mean [llength $registers]]
foreach master [lsort [array names clock_pins_of]] {
  set master_mean [mean_insertion $master $clock $clock_pins_of($master)]
  puts [format "memory_lead: %s: mean arrival %.1f ps at %d clock pins, lead %.1f ps" \
    $master $master_mean [llength $clock_pins_of($master)] [expr {$register_mean - $master_mean}]]
}
set memory_mean [mean_insertion memories $clock $memory_clock_pins]
puts [format "memory_lead: memories: mean arrival %.1f ps at %d clock pins, lead %.1f ps (aim %s ps)" \
  $memory_mean [llength $memory_clock_pins] [expr {$register_mean - $memory_mean}] $aim]

# Hold and setup at the memories' inputs
# Unused write data bits are tied off and have no check, so only the timed
# inputs count, and there must be some.
proc worst_slack {pins property} {
  set worst ""
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
      continue
    }
    incr timed
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return [concat $worst $timed]
}

set failures {}
foreach {check property} {hold slack_min setup slack_max} {
  lassign [worst_slack $memory_inputs $property] slack pin timed
  if {$slack eq ""} {
    fail "no $check check at the [llength $memory_inputs] memory inputs"
  }
  puts [format "memory_lead: %s at memory inputs: worst slack %.1f ps at %s (%d of %d inputs timed)" \
    $check $slack $pin $timed [llength $memory_inputs]]
  if {$slack < 0.0} {
    lappend failures [format "%s slack %.1f ps at %s" $check $slack $pin]
  }
}

# Hold buffers that serve memory inputs alone
# Each net's ends are followed through buffers and inverters, and a net
# reaches the memories alone when every end is a memory input.
array set repeater {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set repeater([get_name $cell]) 1
  }
}
array set is_memory {}
foreach cell $memories {
  set is_memory([[sta::sta_to_db_inst $cell] getName]) 1
}
array set memory_only {}
proc reaches_memories_only {net} {
  set id [$net getId]
  if {[info exists ::memory_only($id)]} {
    return $::memory_only($id)
  }
  set ::memory_only($id) 0
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set ends 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists ::is_memory([$inst getName])]} {
      incr ends
      continue
    }
    if {![info exists ::repeater([[$inst getMaster] getName])]} {
      return 0
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set below [$output getNet]
        if {$below eq "NULL" || $below eq "" || ![reaches_memories_only $below]} {
          return 0
        }
        incr ends
      }
    }
  }
  set ::memory_only($id) [expr {$ends > 0}]
  return $::memory_only($id)
}

set hold_buffers 0
set memory_hold_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_buffers
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set net [$output getNet]
      if {$net ne "NULL" && $net ne "" && [reaches_memories_only $net]} {
        incr memory_hold_buffers
      }
    }
  }
}
puts "memory_lead: hold buffers: $memory_hold_buffers of $hold_buffers reach memory inputs alone"

if {[llength $failures]} {
  fail "negative slack at memory inputs: [join $failures {, }]"
}
puts "memory_lead: pass"
