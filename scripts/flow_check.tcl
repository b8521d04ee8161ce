# Constraint, macro and supply checks of a placed level in one mode.
# LEVEL and MODE name the level and mode, SDC its constraints, EXTRA_SDC an
# optional fragment read after them, and CASE an optional script that alters
# the loaded copy first (tests/cases).
source [file join [file dirname [info script]] read_design.tcl]
set level $::env(LEVEL)
set mode $::env(MODE)

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# Lines of captured messages, at most ten
proc excerpt {text} {
  set lines [lsearch -all -inline -not [split [string trim $text] \n] {}]
  set shown [join [lrange $lines 0 9] "\n  "]
  if {[llength $lines] > 10} {
    append shown "\n  ... [expr {[llength $lines] - 10}] more"
  }
  return "  $shown"
}

if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Constraints
# Every object that a constraint names must exist. The timer only warns when
# a name matches nothing and then drops the constraint, so the warnings of
# the read are captured and counted.
set ::env(SIGNOFF_MODE) $mode
set sdc_files [list $::env(SDC)]
if {[info exists ::env(EXTRA_SDC)]} {
  lappend sdc_files $::env(EXTRA_SDC)
}
set sdc_messages ""
foreach sdc $sdc_files {
  tee -variable messages -quiet [list read_sdc $sdc]
  append sdc_messages $messages
}
set unmatched [lsearch -all -inline -regexp [split $sdc_messages \n] \
  {not found|nothing is named|does nothing|matches nothing|no \w+ match}]
check [expr {[llength $unmatched] == 0}] \
  "$mode: every constraint matches an object ([llength $unmatched] warnings)"
if {[llength $unmatched]} {
  puts [excerpt [join $unmatched \n]]
}

# Timed endpoints
# The timer lists an endpoint that only a set_max_delay from an asynchronous
# input reaches (a reset synchronizer's first stage, a lane's reset in shift
# mode) as unconstrained, so each listed endpoint counts as timed when a path
# to it has a finite slack.
proc bounded {name} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] == 0} {
    return 0
  }
  foreach path [find_timing_paths -to $objects -path_delay max -group_path_count 1] {
    if {[get_property $path slack] ne "INF"} {
      return 1
    }
  }
  return 0
}
set clean [tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}]
set untimed {}
set max_delay_only 0
foreach line [split $setup_messages \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {[bounded $name]} {
      incr max_delay_only
    } else {
      lappend untimed $name
    }
  }
}
set constrained [expr {$clean || ([llength $untimed] == 0 && $max_delay_only > 0)}]
check $constrained "$mode: every endpoint and register clock constrained ($max_delay_only by a maximum delay alone)"
if {!$constrained} {
  puts [excerpt $setup_messages]
}

# Macros
# Each block must be placed, lie inside the core and overlap no other block.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend macro_faults "[$inst getName] not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
check [expr {[llength $macro_faults] == 0}] \
  "[llength $macros] macros placed inside the core without overlap"
if {[llength $macro_faults]} {
  puts [excerpt [join $macro_faults \n]]
}

set placement_error ""
tee -variable placement_messages -quiet {catch {check_placement -verbose} placement_error}
check [expr {$placement_error eq ""}] "legal placement"
if {$placement_error ne ""} {
  puts [excerpt "$placement_error\n$placement_messages"]
}

# Supplies
# The database is checked as the flow left it: a global connection here would
# mend the very fault that is looked for.
set supply_faults {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {$supply_pins > 0 && [llength $supply_faults] == 0}] \
  "$supply_pins supply pins on their supply nets"
if {[llength $supply_faults]} {
  puts [excerpt [join $supply_faults \n]]
}

foreach net_name {VDD VSS} {
  set grid_error ""
  tee -variable grid_messages -quiet [list catch [list check_power_grid -net $net_name] grid_error]
  set grid_faults [lsearch -all -inline -regexp [split $grid_messages \n] {WARNING|ERROR}]
  check [expr {$grid_error in {"" 1} && [llength $grid_faults] == 0}] "$net_name grid connected"
  if {[llength $grid_faults]} {
    puts [excerpt [join $grid_faults \n]]
  }
}

if {$failures} {
  puts "flow_check: $level $mode, $failures checks failed"
  exit 1
}
puts "flow_check: $level $mode, every check passed"
