# Setup margin of the top at one corner, by class of path and by group of
# clock sinks. DATABASE, SDC and EXTRA_LIBS (the lane's view among them) as for
# the corner reports; SPEF, or placement estimates; MODE, COUNT, CLASS_SLACK (ps).
source [file join [file dirname [info script]] read_design.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set class_slack [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 100}]
set ::env(SIGNOFF_MODE) $mode

# Parasitics before the constraints, whose port budgets follow the tree
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set dbu [$block getDbUnitsPerMicron]
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
proc microns {value} {
  expr {double($value) / $::dbu}
}
proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc kind_of {inst} {
  switch -glob [[$inst getMaster] getName] {
    cov_lane { return lane }
    fakeram_* { return SRAM }
    fakeregfile_* { return bank }
    ICG* { return "clock gate" }
    default { return register }
  }
}

# Port registers of the south bands, as the floorplan fenced them
array set band {}
foreach name {input_band output_band} {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    puts "setup_margin: no group $name in the database"
    continue
  }
  foreach inst [$group getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set band([$inst getName]) $name
    }
  }
}

# Clock tree
# Every buffer, inverter and clock gate on the clk nets is a level. Each
# cell's parent is its driver in the tree, so two sinks share the levels down
# to their last common cell.
set clock_port [$block findBTerm clk]
array set parent {}
array set level {}
array set sink_level {}
array set sink_cell {}
array set sink_pin {}
set tree_cells {}
set front [list [list [$clock_port getNet] 0 ""]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net depth driver
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input [[$iterm getMTerm] getName]
      if {([regexp {^(BUF|INV|HB)} $master] && $input eq "A") || ([string match ICG* $master] && $input eq "CLK")} {
        set name [$inst getName]
        set parent($name) $driver
        set level($name) [expr {$depth + 1}]
        lappend tree_cells $inst
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$depth + 1}] $name]
          }
        }
      } else {
        set pin [sta::db_to_sta_pin $iterm]
        set pin_name [get_full_name $pin]
        set sink_level($pin_name) $depth
        set sink_cell($pin_name) $driver
        set sink_pin($pin_name) $pin
      }
    }
  }
  set front $next
}

proc ancestors {cell} {
  set chain {}
  while {$cell ne ""} {
    lappend chain $cell
    set cell $::parent($cell)
  }
  return $chain
}

proc common_levels {launch capture} {
  if {![info exists ::sink_cell($launch)] || ![info exists ::sink_cell($capture)]} {
    return 0
  }
  set above_launch [ancestors $::sink_cell($launch)]
  foreach cell [ancestors $::sink_cell($capture)] {
    if {$cell in $above_launch} {
      return $::level($cell)
    }
  }
  return 0
}

# Register of the port budgets, as the constraints choose it
set reference_name ""
set reference [lindex [at_mean_arrival clk] end]
if {![catch {get_full_name $reference} name]} {
  set reference_name $name
  set sink_pin($name) $reference
}

proc arrival_of {pin_name side} {
  if {$pin_name eq "" || ![info exists ::sink_pin($pin_name)]} {
    return "-"
  }
  format %.1f [get_property $::sink_pin($pin_name) arrival_${side}_rise]
}

# Clock pin of a path's end: the register's own, or the reference register
# for a port
proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return $::reference_name
  }
  foreach iterm [[sta::sta_to_db_inst [get_property $pin instance]] getITerms] {
    set name [get_full_name [sta::db_to_sta_pin $iterm]]
    if {[info exists ::sink_level($name)]} {
      return $name
    }
  }
  return ""
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input port" : "output port"}]
  }
  set kind [kind_of [sta::sta_to_db_inst [get_property $pin instance]]]
  expr {$kind eq "lane" ? "lane pin" : $kind}
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set term [$::block findBTerm [get_full_name $pin]]
    if {$term ne "NULL"} {
      return [centre [$term getBBox]]
    }
    return {0 0}
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  if {[$box xMax] > [$box xMin]} {
    return [centre $box]
  }
  centre [[$iterm getInst] getBBox]
}

proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set from [end_kind $start]
  set to [end_kind $finish]
  if {$from eq "lane pin"} {
    set from lane
  }
  if {$from eq "register" && $to in {register "clock gate"}} {
    foreach pin [list $start $finish] {
      if {[info exists ::band([[sta::sta_to_db_inst [get_property $pin instance]] getName])]} {
        return "$from to $to, port band"
      }
    }
  }
  return "$from to $to"
}

# Worst endpoints
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0 [expr {$count - 1}]]
set rows {}
foreach item $ends {
  set end [lindex $item 1]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch_pin [clock_pin $start]
  set capture_pin [clock_pin $finish]
  set ported [expr {[get_property $start is_port] || [get_property $finish is_port]}]
  lassign [location $start] x0 y0
  lassign [location $finish] x1 y1
  lappend rows [dict create class [path_class $end] finish_pin $finish \
    start [get_full_name $start] finish [get_full_name $finish] \
    slack [ps [$end slack]] arrival [ps [$end data_arrival_time]] \
    launch [arrival_of $launch_pin max] capture [ps [$end target_clk_delay]] crpr [ps [$end check_crpr]] \
    launch_levels [expr {[info exists sink_level($launch_pin)] ? $sink_level($launch_pin) : "-"}] \
    capture_levels [expr {[info exists sink_level($capture_pin)] ? $sink_level($capture_pin) : "-"}] \
    common [expr {$ported ? 0 : [common_levels $launch_pin $capture_pin]}] \
    distance [format %.0f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
    heights [format %.0f/%.0f $y0 $y1]]
}

# Worst slack and endpoints of each class
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $class_slack]
array set class_worst {}
array set class_count {}
foreach end $ends {
  set class [path_class $end]
  set slack [$end slack]
  if {![info exists class_worst($class)] || $slack < $class_worst($class)} {
    set class_worst($class) $slack
  }
  incr class_count($class)
}

# Internal insertion delay of the lane's view at a clock slew (ps), from its
# rising min and max clock tree path tables
proc lane_tree {slew} {
  global lane_tables
  if {![info exists lane_tables]} {
    set library [lsearch -inline -glob $::env(EXTRA_LIBS) *cov_lane*]
    if {$library eq ""} {
      error "setup_margin: EXTRA_LIBS holds no view of cov_lane"
    }
    set file [open $library]
    set text [read $file]
    close $file
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
      regexp $pattern $clock_pin -> template values
      set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
      regexp $pattern $text -> index
      dict set lane_tables $side [list [split $index ,] [split $values ,]]
    }
  }
  set result {}
  foreach side {min max} {
    lassign [dict get $lane_tables $side] index values
    set at [expr {[llength $index] - 2}]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      if {$slew <= [lindex $index $i+1]} {
        set at $i
        break
      }
    }
    lassign [lrange $index $at $at+1] x0 x1
    lassign [lrange $values $at $at+1] y0 y1
    lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $result
}

# Insertion delay by group
# Each sink counts midway between its early and late arrival, as the port
# budgets do. A lane's registers span its pin's arrival plus the view's min
# to max internal delay.
set groups [dict create]
proc add {group time levels} {
  dict lappend ::groups $group [list $time $levels]
}
foreach name [array names sink_level] {
  set pin $sink_pin($name)
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  switch [kind_of $inst] {
    lane {
      add "lanes, top tree to pin" $time $sink_level($name)
      lassign [lane_tree [get_property $pin slew_max_rise]] inside_min inside_max
      add "lanes, own tree" $inside_min ""
      add "lanes, own tree" $inside_max ""
      add "lanes, registers" [expr {$time + $inside_min}] ""
      add "lanes, registers" [expr {$time + $inside_max}] ""
    }
    SRAM - bank {
      add memories $time $sink_level($name)
    }
    "clock gate" {
    }
    default {
      if {[info exists band([$inst getName])]} {
        add "south port registers" $time $sink_level($name)
      } else {
        add "north and other registers" $time $sink_level($name)
      }
      add "all top registers" $time $sink_level($name)
    }
  }
}

# Clock root and the first levels
set box [$clock_port getBBox]
lassign [centre $box] root_x root_y
set root_lines {}
foreach inst $tree_cells {
  set name [$inst getName]
  if {$level($name) > 3} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output [sta::db_to_sta_pin $iterm]
    }
  }
  lappend root_lines [list $level($name) [format "  level %d %-20s %-18s at (%6.1f, %6.1f) um, late arrival %.1f ps" \
    $level($name) $name [[$inst getMaster] getName] $x $y [get_property $output arrival_max_rise]]]
}

set reference_line "reference register of the port budgets: $reference_name,\
  late [arrival_of $reference_name max] ps, early [arrival_of $reference_name min] ps"

# The same endpoints without the clock derates, then without any
proc slack_at {pin} {
  set found [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  ps [[lindex $found 0] slack]
}
foreach side {early late} {
  set_timing_derate -$side -clock -cell_delay 1.0
  set_timing_derate -$side -clock -net_delay 1.0
}
set updated {}
foreach row $rows {
  dict set row no_clock_ocv [slack_at [dict get $row finish_pin]]
  lappend updated $row
}
foreach side {early late} {
  set_timing_derate -$side -data -cell_delay 1.0
  set_timing_derate -$side -data -net_delay 1.0
}
set rows {}
foreach row $updated {
  dict set row no_ocv [slack_at [dict get $row finish_pin]]
  lappend rows $row
}

# Report
puts "Mode $mode, slow corner, parasitics $parasitics"
puts $reference_line
puts ""
puts "Worst $count setup endpoints (ps, um). Levels count the clock tree's cells from the clk port; a port counts"
puts "from the reference register. no_clk_ocv is the slack without derates on the clock paths, no_ocv without"
puts "the design's derates anywhere (the memories keep their own)."
puts [format "%-3s %-34s %7s %8s %7s %7s %5s %5s %5s %6s %5s %9s %10s %7s  %s" \
  rank class slack arrival launch capture crpr l_lev c_lev common dist y_from/to no_clk_ocv no_ocv "startpoint -> endpoint"]
set rank 0
foreach row $rows {
  incr rank
  dict with row {
    puts [format "%-3d %-34s %7s %8s %7s %7s %5s %5s %5s %6s %5s %9s %10s %7s  %s -> %s" \
      $rank $class $slack $arrival $launch $capture $crpr $launch_levels $capture_levels $common $distance $heights \
      $no_clock_ocv $no_ocv $start $finish]
  }
}
puts ""

puts "Endpoints under $class_slack ps by class"
puts [format "%-34s %9s %9s" class worst_ps endpoints]
foreach class [lsort -command {apply {{a b} {expr {$::class_worst($a) < $::class_worst($b) ? -1 : 1}}}} [array names class_worst]] {
  puts [format "%-34s %9s %9d" $class [ps $class_worst($class)] $class_count($class)]
}
puts ""

puts "Clock insertion delay by group, ps"
puts [format "%-26s %6s %7s %7s %7s %6s %6s" group sinks min mean max l_min l_max]
foreach group {"south port registers" "north and other registers" "all top registers" memories
               "lanes, top tree to pin" "lanes, own tree" "lanes, registers"} {
  if {![dict exists $groups $group]} {
    continue
  }
  set times [lmap item [dict get $groups $group] {lindex $item 0}]
  set levels [lsearch -all -inline -not -exact [lmap item [dict get $groups $group] {lindex $item 1}] ""]
  set sinks [expr {[llength $levels] ? [llength $levels] : [llength $times] / 2}]
  puts [format "%-26s %6d %7.1f %7.1f %7.1f %6s %6s" $group $sinks [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
    [expr {[llength $levels] ? [tcl::mathfunc::min {*}$levels] : "-"}] \
    [expr {[llength $levels] ? [tcl::mathfunc::max {*}$levels] : "-"}]]
}
puts ""

set core [$block getCoreArea]
puts [format "clk port at (%.1f, %.1f) um, core x %.1f to %.1f, y %.1f to %.1f um" $root_x $root_y \
  [microns [$core xMin]] [microns [$core xMax]] [microns [$core yMin]] [microns [$core yMax]]]
foreach line [lsort -integer -index 0 $root_lines] {
  puts [lindex $line 1]
}
foreach name {input_band output_band} {
  set places [lmap inst_name [array names band] {
    expr {$band($inst_name) eq $name ? [centre [[$block findInst $inst_name] getBBox]] : [continue]}
  }]
  if {![llength $places]} {
    continue
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "%s: %d registers, x %.1f to %.1f, y %.1f to %.1f um, centre %.0f um from the clk port" $name \
    [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$ys] [expr {abs($x_mean - $root_x) + abs($y_mean - $root_y)}]]
}
