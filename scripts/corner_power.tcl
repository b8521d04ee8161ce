# Power of one level at one corner from sign-off's activity and extraction
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER_NAME)
set speed [dict get {slow SS typical TT fast FF} $corner]
set signoff $::env(SIGNOFF)

proc fail {message} {
  puts "corner_power: $::level $::corner: $message"
  exit 1
}

# Inputs
set spef $signoff/parasitics/$speed.spef
set activity $signoff/activity/activity.tcl
set inputs [list $::env(NETLIST) $spef $activity $::env(SDC)]
if {$corner eq "typical"} {
  lappend inputs $signoff/report.json
}
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
foreach file [concat $inputs $extra_libs [lmap {cell result} $blocks { set result }]] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Allowances of the memories, from sign-off's limits
set allowance {}
if {[info exists ::env(LIMITS)]} {
  set channel [open $::env(LIMITS)]
  set section ""
  foreach line [split [read $channel] \n] {
    regexp {^\s*\[([^\]]+)\]} $line -> section
    if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> cell value]} {
      dict set allowance $cell $value
    }
  }
  close $channel
  if {![dict size $allowance]} {
    fail "no macro_mw in the power section of $::env(LIMITS)"
  }
}

# Each hardened block counts with its own power at this corner
set block_mw {}
foreach {cell result} $blocks {
  set channel [open $result]
  set found [regexp -line "^corner_power: $cell +$corner +total +(\[0-9.\]+) mW" [read $channel] -> value]
  close $channel
  if {!$found} {
    fail "no $corner total of $cell in $result"
  }
  dict set block_mw $cell $value
}

# Liberty of the corner
# The kit ships a second, newer SIMPLE library at the fast corner; the flow
# repairs with the first, so each library is named by its date.
foreach vt {RVT LVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${speed}_nldm_${date}.lib*] {
      read_liberty $library
    }
  }
}
foreach library $extra_libs {
  read_liberty $library
}

# Netlist, parasitics and constraints
read_verilog $::env(NETLIST)
link_design $level
read_spef $spef
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
# Ideal clocks would give the registers' clock pins no slew from the tree,
# and the lane's power would read 0.7% above sign-off's.
set_propagated_clock [all_clocks]

# Activity
# Sign-off writes the activity for OpenSTA's own setters, in transitions per
# second. Where the tool lacks them, they are given through set_power_activity
# in the session's time unit.
namespace eval ::so {}
set time_scale [sta::unit_scale time]
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * $::time_scale}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * $::time_scale}] -duty $duty
  }
}
source $activity

# Sign-off asks for the activity of 95% of the pins. A lower share means that
# the activity was written for another netlist.
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$share < 95.0} {
  fail [format "activity on %.1f%% of %d pins, under 95%%" $share $pins]
}

report_power -digits 6

# Totals in mW
proc design_mw {} {
  with_output_to_variable text {report_power -digits 6 -format json}
  if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $text -> watts]} {
    fail "report_power gave no total"
  }
  return [expr {$watts * 1000.0}]
}
proc instances_mw {cells} {
  with_output_to_variable text {report_power -instances $cells -digits 6 -format json}
  set values [regexp -all -inline {"total":\s*([-+0-9.eE]+)} $text]
  if {[llength $values] != 2 * [llength $cells]} {
    fail "report_power gave [expr {[llength $values] / 2}] of [llength $cells] instances"
  }
  return [expr {1000.0 * [tcl::mathop::+ {*}[lmap {match watts} $values { set watts }]]}]
}
set level_mw [design_mw]
if {$level_mw <= 0.0} {
  fail "report_power gave no power"
}

# The memories, which carry an allowance, have a typical view only. Their
# Liberty power and allowances stay typical at every corner and are estimates.
set memories {}
set allowance_mw 0.0
dict for {cell value} $allowance {
  set instances [get_cells -quiet -filter "ref_name == $cell" *]
  lappend memories {*}$instances
  set allowance_mw [expr {$allowance_mw + [llength $instances] * $value}]
}
set memory_mw [expr {[llength $memories] ? [instances_mw $memories] : 0.0}]
set blocks_mw 0.0
set block_text {}
dict for {cell value} $block_mw {
  set count [llength [get_cells -quiet -filter "ref_name == $cell" *]]
  if {!$count} {
    fail "no instance of $cell"
  }
  set blocks_mw [expr {$blocks_mw + $count * $value}]
  lappend block_text [format "%d x %s %.3f" $count $cell $value]
}
set total [expr {$level_mw + $allowance_mw + $blocks_mw}]

set line [format "%-10s %-7s total %8.3f mW  cells %.3f" $level $corner $total [expr {$level_mw - $memory_mw}]]
if {[llength $memories]} {
  append line [format ", memories %.3f + allowance %.3f (typical, estimate)" $memory_mw $allowance_mw]
}
if {[llength $block_text]} {
  append line ", [join $block_text {, }]"
}
append line [format ", activity on %.1f%% of pins" $share]
puts "corner_power: $line"

# At the typical corner the total must agree with sign-off's own
if {$corner eq "typical"} {
  set channel [open $signoff/report.json]
  set text [read $channel]
  close $channel
  if {![regexp {"figures":\s*\{([^\}]*)\}} $text -> figures]
      || ![regexp {"power_mw":\s*([-+0-9.eE]+)} $figures -> signoff_mw]} {
    fail "no power_mw in $signoff/report.json"
  }
  set difference [expr {100.0 * ($total - $signoff_mw) / $signoff_mw}]
  puts [format "corner_power: %-10s typical sign-off %.3f mW, here %.3f mW, difference %+.2f%%" \
    $level $signoff_mw $total $difference]
  if {abs($difference) > 5.0} {
    fail [format "%.3f mW differs from sign-off's %.3f mW by more than 5%%" $total $signoff_mw]
  }
}
