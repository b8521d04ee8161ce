# Timing of a level from its hand-off views alone, one mode at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set speed [dict get {slow SS typical TT fast FF} $corner]

# Sign-off's figure of the same mode and corner, in ps
# Its report gives each mode and corner a figure. Where the report is missing
# or lacks it, the worst path of sign-off's own path report (in ns) stands
# in, but only from a timing session that ran to its end.
proc signoff_slack {folder kind} {
  global mode speed
  set report $folder/report.json
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp {"figures":\s*\{([^\}]*)\}} $text -> figures]
        && [regexp "\"${kind}_slack_${mode}_${speed}_ns\":\\s*(\[-+0-9.eE\]+)" $figures -> value]} {
      return [expr {$value * 1000.0}]
    }
  }
  set session $folder/timing/$mode/$speed
  if {[file exists $session/sta.log] && [file exists $session/$kind.rpt]} {
    set channel [open $session/sta.log]
    set finished [regexp -line {^SCRIPT FINISHED$} [read $channel]]
    close $channel
    set channel [open $session/$kind.rpt]
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $channel]]
    close $channel
    if {$finished && [llength $slacks]} {
      return [expr {[tcl::mathfunc::min {*}[lmap {line value} $slacks { set value }]] * 1000.0}]
    }
  }
  puts "read_back_sdc: no $kind slack of mode $mode at $speed in $folder"
  exit 1
}

if {[info exists ::env(SIGNOFF)]} {
  set signoff_setup [signoff_slack $::env(SIGNOFF) setup]
  set signoff_hold [signoff_slack $::env(SIGNOFF) hold]
}

# Liberty of the cells and macros
# The kit ships a second, newer SIMPLE library at the fast corner; the flow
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

# Netlist, parasitics and constraints
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts "Mode $mode, $corner corner, constraints [file tail $::env(SDC)]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -format full_clock_expanded -digits 2
report_checks -path_delay min -format full_clock_expanded -digits 2

# One line for the table
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup >= 1e29 || $hold >= 1e29} {
  puts "read_back_sdc: $level mode $mode has no constrained path at the $corner corner"
  exit 1
}
set setup [sta::format_time $setup 2]
set hold [sta::format_time $hold 2]
set line [format "%-10s %-5s %-4s  setup %8.2f" $level $mode $corner $setup]
if {[info exists signoff_setup]} {
  append line [format " %8.2f %7.2f" $signoff_setup [expr {$setup - $signoff_setup}]]
}
append line [format "  hold %8.2f" $hold]
if {[info exists signoff_hold]} {
  append line [format " %8.2f %7.2f" $signoff_hold [expr {$hold - $signoff_hold}]]
}
puts "readback: $line"
