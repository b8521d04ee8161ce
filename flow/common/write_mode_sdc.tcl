# Constraints of one mode as the timer holds them, for hand-off
set platform $::env(FLOW_HOME)/platforms/asap7

# Written file check
# The file must stand alone in any timer, so it may source no script or read
# no mode variable, and every clock must still be driven at its port.
# CHECK_ONLY checks a given file and loads nothing.
proc check_sdc {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set faults {}
  if {[regexp -line {(^|[;\[])\s*source\s} $text]} {
    lappend faults "sources a script"
  }
  foreach word {SIGNOFF_MODE /opt/signoff} {
    if {[string first $word $text] >= 0} {
      lappend faults "contains $word"
    }
  }
  if {[regexp -line {^set_driving_cell .*-library } $text]} {
    lappend faults "names a library of one corner in a driving cell"
  }
  if {![regexp -line {^\s*create_clock\s} $text]} {
    lappend faults "has no create_clock"
  }
  set clocked [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $text]
  set driven [lmap {line port} [regexp -all -inline -line {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $text] { set port }]
  foreach {line port} $clocked {
    if {$port ni $driven} {
      lappend faults "has no driving cell on clock port $port"
    }
  }
  foreach fault $faults {
    puts "write_mode_sdc: $file $fault"
  }
  return [expr {[llength $faults] == 0}]
}

if {[info exists ::env(CHECK_ONLY)]} {
  exit [expr {![check_sdc $::env(CHECK_ONLY)]}]
}

# Liberty of the cells and macros at one corner
# A session of several corners would name one corner's library in each
# driving cell, which no other corner can read. The kit ships a second, newer
# SIMPLE library at the fast corner; the flow repairs with the first, so each
# library is named by its date.
set speed [dict get {slow SS typical TT fast FF} $::env(CORNER_NAME)]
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

# Routed parasitics first, so that the port budgets count from the tree
read_spef $::env(SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(OUT)
if {![check_sdc $::env(OUT)]} {
  exit 1
}
puts "write_mode_sdc: mode $::env(MODE) written to $::env(OUT)"
