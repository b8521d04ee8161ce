# Register Vt recovery on the routed lane, ahead of the final report
#
# Every register of the lane is clocked in every cycle of the sustained
# workload, and an LVT scan flop draws more on its clock pin than an RVT one.
# Repair picked LVT for about half of them wherever it helped setup. With the
# routed wires extracted, each LVT scan flop is tried as RVT and kept so only
# while every path through it keeps RECOVERY_SETUP (ps) of setup. A swap
# changes no footprint, pin or wire. Paths whose two ends were each judged
# alone can still fall below the margin, so the ends of the worst path are
# swapped back until it holds. The log gives the count and the slack spent.
set margin [sta::time_ui_sta $::env(RECOVERY_SETUP)]

set_propagated_clock [all_clocks]
# Extracted wires, read back so that every corner of the session has them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OBJECTS_DIR) power_recovery.spef]
write_spef $spef
read_spef $spef

proc recovery_worst {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set before [sta::worst_slack_cmd max]
set tried 0
set swapped [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(SDFHx[0-9])_ASAP7_75t_L$} $master -> base]} {
    continue
  }
  incr tried
  set name [get_full_name $inst]
  replace_cell $name ${base}_ASAP7_75t_R
  if {[recovery_worst $inst] < $margin} {
    replace_cell $name $master
  } else {
    dict set swapped $name $master
  }
}

# Ends of the worst path back to LVT while it misses the margin
set restored 0
while {[sta::worst_slack_cmd max] < $margin} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $swapped $name]} {
      lappend ends $name
    }
  }
  if {[llength $ends] == 0} {
    break
  }
  foreach name $ends {
    replace_cell $name [dict get $swapped $name]
    dict unset swapped $name
    incr restored
  }
}

puts [format "Vt recovery: %d of %d LVT scan flops to RVT (%d taken back), setup %.1f to %.1f ps, margin %s ps" \
  [dict size $swapped] $tried $restored [sta::time_sta_ui $before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $::env(RECOVERY_SETUP)]
