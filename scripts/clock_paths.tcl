# Where the launch and capture clocks of the worst setup paths part, at the
# slow corner in functional mode. SDC names the constraints, SPEF the
# parasitics of a routed level (placement estimates otherwise), EXTRA_LIBS
# the Liberty of blocks and memories, COUNT the number of paths (20) and CASE
# an optional script that alters the loaded copy (tests/cases).
source [file join [file dirname [info script]] read_design.tcl]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]

# Parasitics and constraints
# Port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read, so the parasitics come first. A load
# set by the constraints is timed only once the parasitics are read again.
proc read_parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
}
source $platform/setRC.tcl
read_parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set_propagated_clock [all_clocks]
read_parasitics

# Clock arrival at a pin for the rising edge of its clock, as {early late}
array set arrival_of {}
proc clock_arrival {pin clock} {
  set name "[get_name $clock] [get_full_name $pin]"
  if {![info exists ::arrival_of($name)]} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "([get_name $clock] ^) "
    set at [string first $head $text]
    set times {}
    if {$at >= 0 && [regexp {^r (\S+):(\S+) f (\S+):(\S+)} \
                       [string range $text [expr {$at + [string length $head]}] end] -> rise_early rise_late fall_early fall_late]} {
      if {$rise_early ne "---"} {
        set times [list $rise_early $rise_late]
      } elseif {$fall_early ne "---"} {
        set times [list $fall_early $fall_late]
      }
    }
    set ::arrival_of($name) $times
  }
  return $::arrival_of($name)
}

proc midway {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

array set repeater {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set repeater([get_name $cell]) 1
  }
}

proc is_repeater_output {pin} {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
    return 0
  }
  info exists ::repeater([get_property [get_cells -of_objects $pin] ref_name])
}

proc is_driver {pin} {
  expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}
}

# Worst setup paths from a clocked cell to a clocked cell of the same clock.
# Ports, crossings and bounded paths have no shared tree to measure.
set ends [find_timing_paths -path_delay max -sort_by_slack \
  -group_path_count [expr {$count * 50}] -endpoint_path_count 1]
set paths {}
foreach end $ends {
  if {[llength $paths] >= $count} {
    break
  }
  if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} {
    continue
  }
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
    continue
  }
  set clock [get_property $end endpoint_clock]
  if {$clock eq "" || [get_name [get_property $end startpoint_clock]] ne [get_name $clock]} {
    continue
  }
  set target [$end target_clk_path]
  if {$target eq "NULL" || $target eq ""} {
    continue
  }

  # Launch and capture clock paths, each from the clock source to the
  # clock pin of its cell
  set full [lreverse [[$end path] pins]]
  set start_at [lsearch -exact [lmap pin $full {get_full_name $pin}] [get_full_name $start_pin]]
  set launch [lrange $full 0 [expr {$start_at - 1}]]
  set capture [lreverse [$target pins]]
  if {![llength $launch] || ![llength $capture]} {
    continue
  }

  # Last pin that both clock paths pass
  set shared_end -1
  foreach first $launch second $capture {
    if {$first eq "" || $second eq "" || [get_full_name $first] ne [get_full_name $second]} {
      break
    }
    incr shared_end
  }
  if {$shared_end < 0} {
    continue
  }
  set branch [lindex $launch $shared_end]
  set level [llength [lmap pin [lrange $launch 0 $shared_end] {if {[is_driver $pin]} {set pin} else continue}]]
  set repeaters [llength [lmap pin [concat $launch $capture] {if {[is_repeater_output $pin]} {set pin} else continue}]]

  set launch_times [clock_arrival [lindex $launch end] $clock]
  set capture_times [clock_arrival [lindex $capture end] $clock]
  set branch_times [clock_arrival $branch $clock]
  if {![llength $launch_times] || ![llength $capture_times] || ![llength $branch_times]} {
    continue
  }
  lappend paths [dict create \
    slack [sta::time_sta_ui [$end slack]] \
    launch [lindex $launch_times 1] \
    capture [lindex $capture_times 0] \
    shared [midway $branch_times] \
    unshared_launch [expr {[midway $launch_times] - [midway $branch_times]}] \
    unshared_capture [expr {[midway $capture_times] - [midway $branch_times]}] \
    spread [expr {[lindex $launch_times 1] - [midway $launch_times] - [lindex $branch_times 1] + [midway $branch_times] \
                  + [midway $capture_times] - [lindex $capture_times 0] - [midway $branch_times] + [lindex $branch_times 0]}] \
    credit [sta::time_sta_ui [$end check_crpr]] \
    level $level \
    repeaters $repeaters \
    branch [get_full_name $branch] \
    from [get_full_name [lindex $launch end]] \
    to [get_full_name $end_pin] \
    clock [get_name $clock]]
}

if {![llength $paths]} {
  puts "clock_paths: no constrained setup path between clocked cells"
  exit 1
}

# A placed level has no tree: its clock reaches the cells through nets and
# clock gates alone, so the paths found pass no buffer or inverter.
if {[tcl::mathop::+ {*}[lmap path $paths {dict get $path repeaters}]] == 0} {
  puts "clock_paths: no buffer or inverter on the clock paths of [llength $paths] paths, so the level has no clock tree"
  exit 1
}

# Derates on the unshared parts: 5% late at launch, 5% early at capture.
# The shared part costs nothing, because the reconvergence credit returns it.
# The early and late arrivals also part by the cells' pin capacitance ranges,
# so the whole spread that a path pays on its unshared parts is given as well.
set derate 0.05
puts [format "%4s %8s %8s %8s %8s %9s %9s %7s %7s %7s %6s" \
  path slack launch capture shared unshared_l unshared_c credit derate spread level]
set rank 0
set costs {}
foreach path $paths {
  incr rank
  set cost [expr {$derate * ([dict get $path unshared_launch] + [dict get $path unshared_capture])}]
  lappend costs $cost
  puts [format "%4d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f %7.1f %7.1f %7.1f %6d" $rank \
    [dict get $path slack] [dict get $path launch] [dict get $path capture] [dict get $path shared] \
    [dict get $path unshared_launch] [dict get $path unshared_capture] [dict get $path credit] $cost \
    [dict get $path spread] [dict get $path level]]
  puts "     [dict get $path from] -> [dict get $path to]"
  puts "     parting at [dict get $path branch]"
}

# Summary
set shared [lmap path $paths {dict get $path shared}]
puts ""
puts [format "Shared depth over %d paths: mean %.1f ps, least %.1f ps" [llength $paths] \
  [expr {[tcl::mathop::+ {*}$shared] / [llength $shared]}] [tcl::mathfunc::min {*}$shared]]
set spreads [lmap path $paths {dict get $path spread}]
puts [format "Derate on unshared parts: mean %.1f ps, most %.1f ps; whole spread mean %.1f ps, most %.1f ps" \
  [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}] [tcl::mathfunc::max {*}$costs] \
  [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}] [tcl::mathfunc::max {*}$spreads]]

# Insertion at the registers, midway between early and late arrival. Blocks
# and memories are reported apart by master, because their own trees lie
# inside them.
proc summary {label clock pins} {
  set times {}
  foreach pin $pins {
    set pin_times [clock_arrival $pin $clock]
    if {[llength $pin_times]} {
      lappend times [midway $pin_times]
    }
  }
  if {![llength $times]} {
    return
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  puts [format "Insertion of %s at %d %s: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    [get_name $clock] [llength $times] $label [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    $least $most [expr {$most - $least}]]
}

set macro_pins {}
array set pins_of_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::db_to_sta_pin $iterm]
      if {[sta::is_clock $pin]} {
        lappend macro_pins $pin
        lappend pins_of_master([$master getName]) $pin
      }
    }
  }
}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {$pin ni $macro_pins} {
      lappend registers $pin
    }
  }
  summary registers $clock $registers
  foreach master [lsort [array names pins_of_master]] {
    summary "$master clock pins" $clock $pins_of_master($master)
  }
}
