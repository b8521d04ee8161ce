# scan_en at the SE pins of a routed level's scan flops and clock gates, in
# one mode at the slow corner; CASE is an optional script that alters the
# loaded copy (tests/cases)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "level"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

proc fail {message} {
  puts "scan_enable_paths: $::level $::mode: $message"
  exit 1
}

if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}
foreach name {DATABASE SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "missing $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}
source [file join [file dirname [info script]] read_design.tcl]

# Parasitics and constraints
# Port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read, so the parasitics come first and are
# read again after them.
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Constraints on scan_en as read
set sdc_file [file tempfile sdc_name .sdc]
close $sdc_file
write_sdc -no_timestamp $sdc_name
set sdc_lines [split [read [set channel [open $sdc_name]]] \n]
close $channel
file delete $sdc_name

set case_value ""
set input_max ""
set input_min ""
set input_clock ""
set reference ""
set driver ""
set design_transition ""
set port_transition ""
foreach line $sdc_lines {
  if {[regexp {^set_max_transition (\S+) \[current_design\]} $line -> value]} {
    set design_transition $value
  }
  if {![string match {*\[get_ports {scan_en}\]} $line]} {
    continue
  }
  regexp {^set_case_analysis (\S+) } $line -> case_value
  regexp {^set_max_transition (\S+) } $line -> port_transition
  regexp {^set_driving_cell -lib_cell (\S+) } $line -> driver
  if {[regexp {^set_input_delay (\S+) .*-clock \[get_clocks \{(\S+)\}\]} $line -> value clock]} {
    set input_clock $clock
    regexp -- {-reference_pin \[get_pins \{(\S+)\}\]} $line -> reference
    if {[string match "* -max *" $line] || ![string match "* -min *" $line]} {
      set input_max $value
    }
    if {[string match "* -min *" $line] || ![string match "* -max *" $line]} {
      set input_min $value
    }
  }
}
if {$input_max eq ""} {
  fail "scan_en has no timing: the constraints set no clocked input delay on it"
}

# Both modes hold scan_en constant, which leaves it untimed. The case is
# lifted on this copy, so that scan_en is timed with the mode's clock, input
# delay, driver and derates.
if {$case_value ne ""} {
  unset_case_analysis [get_ports scan_en]
}

proc finite {value} {
  expr {[string is double -strict $value] && ![string match *INF* $value]}
}
proc latest {pin} {
  set times [lmap edge {rise fall} {get_property $pin arrival_max_$edge}]
  if {![finite [lindex $times 0]] || ![finite [lindex $times 1]]} {
    return ""
  }
  tcl::mathfunc::max {*}$times
}

set port_pin [get_ports scan_en]
set port_arrival [latest $port_pin]
if {$port_arrival eq ""} {
  fail "scan_en has no timing: no arrival at the port"
}
set port_slew [get_property $port_pin slew_max]

# Loads of scan_en through its buffers and inverters, clock cells among them
array set repeater {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    set repeater([get_name $cell]) 0
  } elseif {[get_property $cell is_inverter]} {
    set repeater([get_name $cell]) 1
  }
}
set port_term [$block findBTerm scan_en]
set tree_net [$port_term getNet]
if {$tree_net eq "NULL"} {
  fail "scan_en is on no net"
}
set kinds {flop gate block other}
array set label {flop "SDFH SE" gate "ICG SE" block "block pins" other "other loads"}
foreach kind $kinds {
  set loads($kind) {}
}
array set on_tree {}
set drivers [list scan_en]
set buffers 0
set inverters 0
set inverted {}
set nets [list [list $tree_net 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net parity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[info exists repeater($master_name)]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set below [expr {$output eq "" ? "NULL" : [$output getNet]}]
      if {$below eq "NULL"} {
        lappend loads(other) $iterm
        continue
      }
      if {$repeater($master_name)} {
        incr inverters
      } else {
        incr buffers
      }
      lappend drivers [get_full_name [sta::db_to_sta_pin $output]]
      lappend nets [list $below [expr {$parity ^ $repeater($master_name)}]]
      continue
    }
    if {[string match SDFH* $master_name] && $pin_name eq "SE"} {
      set kind flop
    } elseif {[string match ICG* $master_name] && $pin_name eq "SE"} {
      set kind gate
    } elseif {[$master isBlock]} {
      set kind block
    } else {
      set kind other
    }
    lappend loads($kind) $iterm
    set on_tree([$inst getName]/$pin_name) 1
    if {$parity} {
      lappend inverted [string map {\\ {}} [$inst getName]/$pin_name]
    }
  }
}

# Every SE pin must be on scan_en, or tied low as on a spare flop
set tied_low 0
array set faults {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    continue
  }
  set name [$inst getName]/SE
  if {[info exists on_tree($name)]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set kind [expr {[string match SDFH* $master_name] ? "SDFH" : "ICG"}]
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend faults(none,$kind) $name
    continue
  }
  set sources [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [[$term getInst] getMaster] : [continue]}}]
  if {[llength $sources] == 1 && [string match TIELO* [[lindex $sources 0] getName]]} {
    incr tied_low
  } else {
    lappend faults(other,$kind) "$name ([$net getName])"
  }
}
set messages {}
foreach key [lsort [array names faults]] {
  lassign [split $key ,] how kind
  set count [llength $faults($key)]
  set where [expr {$how eq "none" ? "on no net" : "on a net other than scan_en's and not tied low"}]
  lappend messages "$count SE pins of $kind cells $where, such as [lindex $faults($key) 0]"
}
if {[llength $inverted]} {
  lappend messages "[llength $inverted] loads take scan_en inverted, such as [lindex $inverted 0]"
}
foreach kind {flop gate} {
  if {![llength $loads($kind)]} {
    lappend messages "no $label($kind) pin on scan_en"
  }
}
if {[llength $messages]} {
  foreach message $messages {
    puts "scan_enable_paths: $level $mode: $message"
  }
  exit 1
}

# Every net of the tree must carry parasitics from the extraction
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
array set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    set unannotated($pin) 1
  }
}
set bare [lmap source $drivers {expr {[info exists unannotated($source)] ? $source : [continue]}}]
if {[llength $bare]} {
  fail "[llength $bare] nets of the scan_en tree have no parasitics, such as the one driven by [lindex $bare 0]"
}

# Slew limits of every pin, as the timer applies them
with_output_to_variable limits_report {report_check_types -max_slew -verbose -max_count 100000000}
array set slew_limit {}
foreach line [split $limits_report \n] {
  if {[regexp {^Pin (\S+) } $line -> pin]} {
    set current $pin
  } elseif {[regexp {^max slew\s+(\S+)$} $line -> value] && [info exists current]} {
    set slew_limit($current) $value
  }
}

# Arrival, transition and setup slack at each kind of load. The slack is
# given for each capture clock, and apart for paths that a max_delay bounds.
set untimed {}
foreach kind $kinds {
  set count [llength $loads($kind)]
  if {!$count} {
    continue
  }
  set pins {}
  set worst_arrival ""
  set worst_slew ""
  foreach iterm $loads($kind) {
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    set arrival [latest $pin]
    set slew [get_property $pin slew_max]
    if {$arrival eq "" || ![finite $slew]} {
      lappend untimed $name
      continue
    }
    lappend pins $pin
    if {$worst_arrival eq "" || $arrival > [lindex $worst_arrival 0]} {
      set worst_arrival [list $arrival $name]
    }
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name]
    }
  }
  if {![llength $pins]} {
    continue
  }

  array unset checked
  array unset worst_of
  array unset latest_of
  array unset count_of
  set ends [find_timing_paths -from $port_pin -to $pins -path_delay max \
    -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set checked($name) 1
    set clock [get_property $end endpoint_clock]
    set check [expr {[$end is_path_delay] ? "max_delay to [get_name $clock]" : "clock [get_name $clock]"}]
    set slack [sta::time_sta_ui [$end slack]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    incr count_of($check)
    if {![info exists worst_of($check)] || $slack < [lindex $worst_of($check) 0]} {
      set worst_of($check) [list $slack $name]
    }
    if {![info exists latest_of($check)] || $arrival > [lindex $latest_of($check) 0]} {
      set latest_of($check) [list $arrival $name]
    }
  }
  set unchecked [lmap pin $pins {expr {[info exists checked([get_full_name $pin])] ? [continue] : $pin}}]
  if {$kind in {flop gate} && [llength $unchecked]} {
    lappend untimed "[llength $unchecked] $label($kind) pins without a setup check, such as [get_full_name [lindex $unchecked 0]]"
  }
  set slacks [lmap check [lsort [array names worst_of]] {
    list $check $count_of($check) {*}$worst_of($check) {*}$latest_of($check)
  }]
  set result($kind) [list $count $worst_arrival $worst_slew $slacks]
}
if {[llength $untimed]} {
  fail "[llength $untimed] loads of scan_en left without timing, such as [lindex $untimed 0]"
}

# Report
puts ""
puts "Scan enable of $level, mode $mode, slow corner, parasitics [file tail $::env(SPEF)]"
puts "Constraints on scan_en as read from $::env(SDC):"
if {$case_value ne ""} {
  puts "  set_case_analysis $case_value, lifted on this copy so that scan_en is timed"
}
puts [format "  input delay %.1f ps max, %.1f ps min, clock %s%s" $input_max \
  [expr {$input_min eq "" ? 0.0 : $input_min}] $input_clock [expr {$reference eq "" ? "" : ", reference pin $reference"}]]
puts "  driving cell [expr {$driver eq "" ? "none" : $driver}]"
set transition_limit [expr {$port_transition ne "" ? $port_transition : $design_transition}]
puts "  max_transition [expr {$transition_limit eq "" ? "not set, so the libraries' limits apply" : "$transition_limit ps"}]"
puts [format "Port scan_en: latest arrival %.1f ps, transition %.1f ps" $port_arrival $port_slew]
puts [format "Tree: %d buffers, %d inverters; loads: %s" $buffers $inverters \
  [join [lmap kind $kinds {expr {[llength $loads($kind)] ? "[llength $loads($kind)] $label($kind)" : [continue]}}] ", "]]
puts "SE pins tied low, not on scan_en: $tied_low"

set line {}
foreach kind $kinds {
  if {![info exists result($kind)]} {
    continue
  }
  lassign $result($kind) count worst_arrival worst_slew slacks
  lassign $worst_arrival arrival arrival_pin
  lassign $worst_slew slew slew_pin
  if {![info exists slew_limit($slew_pin)]} {
    fail "no max_transition limit at $slew_pin"
  }
  puts ""
  puts "$label($kind): $count pins"
  puts [format "  latest arrival    %8.1f ps (%.1f ps from the port, its driver included) at %s" \
    $arrival [expr {$arrival - $port_arrival}] $arrival_pin]
  puts [format "  worst transition  %8.1f ps (limit %.1f ps) at %s" $slew $slew_limit($slew_pin) $slew_pin]
  set text [format "%s %d pins, latest %.1f ps, transition %.1f ps (limit %.1f)" \
    $label($kind) $count $arrival $slew $slew_limit($slew_pin)]
  foreach entry $slacks {
    lassign $entry check pins slack slack_pin latest latest_pin
    puts [format "  setup slack       %8.1f ps, %s, %d pins, at %s" $slack $check $pins $slack_pin]
    puts [format "    latest arrival  %8.1f ps at %s" $latest $latest_pin]
    append text [format ", setup %.1f ps (%s)" $slack $check]
  }
  lappend line $text
}
puts ""
puts "Scan enable: $level $mode: [join $line {; }]"
