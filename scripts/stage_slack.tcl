# Worst setup slack of each lane stage, functional mode at the slow corner.
# SDC names the constraints, SPEF the parasitics of a routed lane (placement
# estimates otherwise) and LIMITS an optional band in ps, such as "0 178".
source [file join [file dirname [info script]] read_design.tcl]

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Register to register paths only
# A register belongs to the stage that begins its own name (s3_ in
# gen_s3[0].s3_product). Generate scopes such as gen_s5_edge never match.
set ends [find_timing_paths -path_delay max \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 1000000 -endpoint_path_count 1]

array set worst {}
array set count {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  if {![regexp {^(.*)/D$} $pin -> register]} {
    continue
  }
  if {![regexp {(?:^|[./])s(\d+)_} $register -> stage]} {
    continue
  }
  set slack [get_property $end slack]
  if {![info exists worst($stage)] || $slack < $worst($stage)} {
    set worst($stage) $slack
  }
  incr count($stage)
}

# Stage table
set limits [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : ""}]
set outside {}
puts [format "%-6s %15s %10s" stage worst_slack_ps endpoints]
foreach stage [lsort -integer [array names worst]] {
  if {$stage < 2} {
    continue
  }
  puts [format "%-6s %15.1f %10d" s$stage $worst($stage) $count($stage)]
  if {[llength $limits] == 2 &&
      ($worst($stage) < [lindex $limits 0] || $worst($stage) > [lindex $limits 1])} {
    lappend outside s$stage
  }
}

if {[llength $limits] == 2} {
  if {[llength $outside]} {
    puts "stage_slack: [join $outside {, }] outside [lindex $limits 0] to [lindex $limits 1] ps"
    exit 1
  }
  puts "stage_slack: every stage within [lindex $limits 0] to [lindex $limits 1] ps"
}
