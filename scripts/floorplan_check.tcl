# Floorplan and scan targets of a level, on its floorplan or placed DEF.
# LEVEL names the level, STAGE is floorplan or place, DEF the layout, and
# CASE an optional script that alters the layout first (tests/cases).
set level $::env(LEVEL)
set stage $::env(STAGE)
set suffix [expr {[info exists ::env(GRADE_SUFFIX)] ? $::env(GRADE_SUFFIX) : ""}]
set lane_suffix $suffix
set outline [expr {[info exists ::env(OUTLINE_SUFFIX)] && $level eq "cov_engine" ? $::env(OUTLINE_SUFFIX) : ""}]
append suffix $outline
set memory [expr {[info exists ::env(MEMORY_SUFFIX)] && $level eq "cov_engine" ? $::env(MEMORY_SUFFIX) : ""}]
append suffix $memory
set platform $::env(FLOW_HOME)/platforms/asap7

# Targets
set targets(cov_lane) {
  utilization 58.0 aspect 2.78 aspect_tolerance 0.35 chains 2
  min_layer {M1 M2} max_layer M5 supply_layer M5 pin_layer M5
  spare_share {1.0 2.0} spare_reach 30.0
}
set targets(cov_engine) {
  utilization 53.0 aspect 0.625 aspect_tolerance 0.03 chains 5
  min_layer {M1 M2} max_layer M7 supply_layer M9 pin_layer {M5 M7} channel 10.0
  lanes 8 min_row 14.0 spare_share {1.0 2.0} spare_reach 30.0
}
# The 1.25 GHz grade's top keeps the outline of the 1.125 GHz top, so its
# utilization is reported, not held to a target
set targets(cov_lane_1250) {
  utilization 58.0 aspect 2.78 aspect_tolerance 0.35 chains 2 max_area 6900.0
  min_layer {M1 M2} max_layer M5 supply_layer M5 pin_layer M5
  spare_share {1.0 2.0} spare_reach 30.0
}
set targets(cov_engine_1250) {
  die {473.04 298.62} aspect 0.625 aspect_tolerance 0.03 chains 5
  min_layer {M1 M2} max_layer M7 supply_layer M9 pin_layer {M5 M7} channel 10.0
  lanes 8 min_row 14.0 spare_share {1.0 2.0} spare_reach 30.0
  control_reach 30.0 control_registers {*_SDFF* *u_sync_* u_reset.*}
}
# The tall outline's top: 1:1.6 with the long edge west, two rows of lanes
set targets(cov_engine_tall) {
  utilization 53.0 aspect 1.6 aspect_tolerance 0.03 die_aspect {1.58 1.62} max_area 141500.0 chains 5
  min_layer {M1 M2} max_layer M7 supply_layer M9 pin_layer {M4 M6} channel 10.0
  lanes 8 min_row 14.0 spare_share {1.0 2.0} spare_reach 30.0 mesh_pitch 10.8 band_depth 20.0
}
# The 64-bit-memory top: the release's outline rules, 1.6:1 with the long
# edge south, over its stacked memory halves
set targets(cov_engine_m64) {
  utilization 53.0 aspect 0.625 aspect_tolerance 0.03 die_width_over_height {1.58 1.62} max_area 144800.0 chains 5
  min_layer {M1 M2} max_layer M7 supply_layer M9 pin_layer {M5 M7} channel 10.0
  lanes 8 min_row 14.0 spare_share {1.0 2.0} spare_reach 30.0 sram_seam 0.096 bank_pitch 28.08 track_pitch 0.048
}
# The compact top: the release's netlist, lanes, memories, pins and pin order
# in a smaller fixed outline, 8,076 sites by 998 rows inside the release's
# margins. Its utilization is reported, not held to a target. The lanes keep
# x phase 0 in the 0.432 um period and their pin edge at 0.156 um in the
# 0.192 um period of the M4 and M6 tracks, and each memory its released x
# phase and its y origin on the memory grid.
set targets(cov_engine_compact) {
  die {438.264 273.780} max_area 120070.0 die_width_over_height {1.58 1.62} core_sites {8076 998} margins {1.08 2.16}
  aspect 0.625 aspect_tolerance 0.03 scan_utilization 1 chains 5
  min_layer {M1 M2} max_layer M7 supply_layer M9 pin_layer {M5 M7} pin_order constraints/cov_engine.pins channel 10.0
  lanes 8 min_row 14.0 spare_share {1.0 2.0} spare_reach 30.0
  lane_phase {0.432 0.0 0.192 0.156} memory_grid 2.16 track_pitch 0.048
  memory_phase {0.432 sram_a 0.0 sram_b 0.054 west_bank 0.216 east_bank 0.0}
}
array set target $targets($level$suffix)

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

# Flow settings of the level
set settings [dict create]
set config [open flow/$level$suffix/config.mk]
foreach line [split [string map [list "\\\n" " "] [read $config]] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "cov_engine"} {
  set memories [expr {$memory eq "_m64" ? {fakeram_256x64 fakeregfile_64x64} : {fakeram_256x128 fakeregfile_128x64}}]
  foreach macro $memories {
    read_lef $platform/lef/$macro.lef
  }
  read_lef [expr {[info exists ::env(LANE_VIEW_DIR)] ? $::env(LANE_VIEW_DIR) : "build/cov_lane$lane_suffix"}]/cov_lane.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc box_area {box} {
  expr {[microns [$box dx]] * [microns [$box dy]]}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Rows cut round the top's macros no longer span its core, which is the die
# less the margins of the flow settings
if {[dict exists $settings ENGINE_MARGIN_X]} {
  set margin_x [expr {round([dict get $settings ENGINE_MARGIN_X] * $dbu)}]
  set margin_y [expr {round([dict get $settings ENGINE_MARGIN_Y] * $dbu)}]
  set core [odb::new_Rect [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] \
    [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]]
}
puts [format "%s %s: die %.3f x %.3f um, core %.3f x %.3f um" $level $stage \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# Routing layers
check [expr {[dict get $settings MIN_ROUTING_LAYER] in $target(min_layer)}] \
  "lowest signal layer [dict get $settings MIN_ROUTING_LAYER]"
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq $target(max_layer)}] \
  "highest signal layer [dict get $settings MAX_ROUTING_LAYER], target $target(max_layer)"

# Outline
if {[info exists target(die)]} {
  lassign $target(die) die_width die_height
  check [expr {abs([microns [$die dx]] - $die_width) < 0.001 && abs([microns [$die dy]] - $die_height) < 0.001}] \
    [format "die %.3f x %.3f um, target %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] $die_width $die_height]
}
if {[info exists target(max_area)]} {
  check [expr {[box_area $die] <= $target(max_area)}] \
    [format "die area %.1f um2, target at most %.1f um2" [box_area $die] $target(max_area)]
}
if {[info exists target(die_aspect)]} {
  lassign $target(die_aspect) least most
  set die_aspect [expr {double([$die dy]) / [$die dx]}]
  check [expr {$die_aspect >= $least && $die_aspect <= $most}] \
    [format "die height over width %.4f, target %.2f to %.2f" $die_aspect $least $most]
}
if {[info exists target(die_width_over_height)]} {
  lassign $target(die_width_over_height) least most
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  check [expr {$die_aspect >= $least && $die_aspect <= $most}] \
    [format "die width over height %.4f, target %.2f to %.2f" $die_aspect $least $most]
}
if {[info exists target(core_sites)]} {
  lassign $target(core_sites) sites rows
  lassign $target(margins) target_x target_y
  set site [[lindex [$block getRows] 0] getSite]
  set core_sites [expr {double([$core dx]) / [$site getWidth]}]
  set core_rows [expr {double([$core dy]) / [$site getHeight]}]
  set setting_x [expr {[dict exists $settings ENGINE_MARGIN_X] ? [dict get $settings ENGINE_MARGIN_X] : 0.0}]
  set setting_y [expr {[dict exists $settings ENGINE_MARGIN_Y] ? [dict get $settings ENGINE_MARGIN_Y] : 0.0}]
  check [expr {$core_sites == $sites && $core_rows == $rows &&
               abs($setting_x - $target_x) < 0.0005 && abs($setting_y - $target_y) < 0.0005}] \
    [format "core %s sites by %s rows inside margins of %.3f um (east, west) and %.3f um (north, south), target %d by %d inside %.3f and %.3f um" \
      [expr {$core_sites == round($core_sites) ? int($core_sites) : [format %.2f $core_sites]}] \
      [expr {$core_rows == round($core_rows) ? int($core_rows) : [format %.2f $core_rows]}] \
      $setting_x $setting_y $sites $rows $target_x $target_y]
}
set aspect [expr {double([$core dy]) / [$core dx]}]
check [expr {abs($aspect - $target(aspect)) <= $target(aspect_tolerance)}] \
  [format "core height over width %.3f, target %.3f" $aspect $target(aspect)]

# Utilization at the floorplan: cells and macros over the core, taps aside
if {$stage eq "floorplan"} {
  set used 0.0
  set macro_used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    # Where the target says so, each flop counts as the scan flop that replaces it
    if {[info exists target(scan_utilization)] && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] &&
        [set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]] ne "NULL"} {
      set master $scan_master
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
      set macro_used [expr {$macro_used + $area}]
    }
  }
  set utilization [expr {100.0 * $used / [box_area $core]}]
  if {[info exists target(utilization)]} {
    check [expr {abs($utilization - $target(utilization)) <= 1.0}] \
      [format "utilization %.1f%%, target %.1f%%" $utilization $target(utilization)]
  } elseif {[info exists target(scan_utilization)]} {
    puts [format "utilization %.1f%% (cells with flops as scan flops %.1f um2, macros at their outline %.1f um2, core %.1f um2), cells %.1f%% of the core outside the macros" \
      $utilization [expr {$used - $macro_used}] $macro_used [box_area $core] \
      [expr {100.0 * ($used - $macro_used) / ([box_area $core] - $macro_used)}]]
  } else {
    puts [format "utilization %.1f%%" $utilization]
  }
}

# Shared by the tops' macro checks

# Instances of a master, keyed by the index (and half) that the pattern takes
# from the name
proc instances_of {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> key half]} {
      dict set found $key$half $inst
    }
  }
  return $found
}

# Lanes in one row along the core's north edge, lane 0 at the west, their top
# edge at most top_allowance dbu under the core's; faults and the channels
proc lane_row {lanes core channel_limit top_allowance} {
  set faults {}
  set channels {}
  for {set lane 0} {$lane < [dict size $lanes]} {incr lane} {
    set box [[dict get $lanes $lane] getBBox]
    set below [expr {[$core yMax] - [$box yMax]}]
    if {$below < 0 || $below > $top_allowance || [[dict get $lanes $lane] getOrient] ne "R0"} {
      lappend faults "lane $lane off the north edge or turned"
    }
    if {$lane > 0} {
      set west [[dict get $lanes [expr {$lane - 1}]] getBBox]
      set gap [microns [expr {[$box xMin] - [$west xMax]}]]
      if {$gap <= 0 || $gap > $channel_limit} {
        lappend faults [format "channel %d is %.3f um" $lane $gap]
      }
      lappend channels [list [$west xMax] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  list $faults $channels
}

# Standard cells that overlap any of the channels
proc cells_in_channels {channels} {
  set crowded 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        incr crowded
      }
    }
  }
  return $crowded
}

# Pairs of macros that overlap
proc macro_overlaps {} {
  set macro_boxes [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
  set overlaps 0
  for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
      set a [lindex $macro_boxes $i]
      set b [lindex $macro_boxes $j]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
      }
    }
  }
  return $overlaps
}

# Row pieces beside macros that are too short for a tap
proc short_rows {min_row} {
  set short 0
  foreach row [[ord::get_db_block] getRows] {
    if {[microns [[$row getBBox] dx]] < $min_row} {
      incr short
    }
  }
  return $short
}

# Faults of the release's slices: each pair's SRAMs under it with their pin
# edges facing (A mirrored, B in R0), banks under their own lanes (the even
# lane's in R0, the odd lane's mirrored)
proc released_slice_faults {lanes srams banks} {
  set slice_faults {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set sram_a [dict get $srams a$pair]
    set sram_b [dict get $srams b$pair]
    set west_lane [[dict get $lanes [expr {2 * $pair}]] getBBox]
    set east_lane [[dict get $lanes [expr {2 * $pair + 1}]] getBBox]
    if {[$sram_a getOrient] ne "MY" || [$sram_b getOrient] ne "R0" ||
        [[$sram_a getBBox] xMax] >= [[$sram_b getBBox] xMin]} {
      lappend slice_faults "SRAMs of pair $pair do not face each other"
    }
    if {[[$sram_a getBBox] xMin] < [$west_lane xMin] || [[$sram_b getBBox] xMax] > [$east_lane xMax]} {
      lappend slice_faults "SRAMs of pair $pair outside its lanes"
    }
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] orient {R0 MY} {
      set bank [dict get $banks $lane]
      set lane_box [[dict get $lanes $lane] getBBox]
      if {[$bank getOrient] ne $orient || [[$bank getBBox] xMin] < [$lane_box xMin] ||
          [[$bank getBBox] xMax] > [$lane_box xMax]} {
        lappend slice_faults "bank $lane turned or off its lane"
      }
    }
  }
  return $slice_faults
}

# Macros of the top: lanes in one row along the north edge, lane 0 at the
# west, channels no wider than the target and free of cells, each pair's
# SRAMs under it with their pin edges facing, banks under their own lanes
if {$level eq "cov_engine" && $outline eq "" && $memory eq ""} {
  set lanes [instances_of cov_lane {g_slice\\?\[(\d+)\\?\]\.u_lane}]
  set srams [instances_of fakeram_256x128 {u_bin_([ab]\d)\.u_macro}]
  set banks [instances_of fakeregfile_128x64 {g_slice\\?\[(\d+)\\?\]\.u_bank}]
  check [expr {[dict size $lanes] == $target(lanes) && [dict size $srams] == 8 && [dict size $banks] == 8}] \
    "[dict size $lanes] lanes, [dict size $srams] batch SRAMs, [dict size $banks] banks"

  lassign [lane_row $lanes $core $target(channel) 0] row_faults channels
  check [expr {[llength $row_faults] == 0}] \
    "lanes in one row on the north edge from lane 0 in the west, channels up to $target(channel) um[expr {[llength $row_faults] ? ": [lrange $row_faults 0 4]" : ""}]"

  set crowded [cells_in_channels $channels]
  check [expr {$crowded == 0}] "$crowded cells in the lane channels"

  # Pins of the memories are on their west edge in R0
  set slice_faults [released_slice_faults $lanes $srams $banks]
  check [expr {[llength $slice_faults] == 0}] \
    "SRAM pairs face each other under their lanes, banks under their own lanes[expr {[llength $slice_faults] ? ": [lrange $slice_faults 0 4]" : ""}]"

  # Row pieces beside macros that are too short for a tap
  set short [short_rows $target(min_row)]
  check [expr {$short == 0}] "$short rows shorter than $target(min_row) um"
}

# Macros of the 64-bit-memory top: the release's lane row, its top edge
# within one period of the M4 and M6 tracks under the core's top, and its
# slices, each batch SRAM as two halves stacked in the released SRAM's
# column (entry bits [63:0] below, the upper half two M4 pitches above it,
# both with their pins on the edge that faces the pair's other SRAM) and
# each bank as two halves stacked at
# the bank pitch (words 0 to 63 below), all four columns of a slice within
# its lane pair, and every memory's M4 pins on the M4 tracks (the memory's
# origin on the track pitch). No two macros overlap.
if {$level eq "cov_engine" && $memory eq "_m64"} {
  set lanes [instances_of cov_lane {g_slice\\?\[(\d+)\\?\]\.u_lane()}]
  set srams [instances_of fakeram_256x64 {u_bin_([ab]\d)\.u_macro_(low|high)}]
  set banks [instances_of fakeregfile_64x64 {g_slice\\?\[(\d+)\\?\]\.u_bank\.u_macro_([01])}]
  check [expr {[dict size $lanes] == $target(lanes) && [dict size $srams] == 16 && [dict size $banks] == 16}] \
    "[dict size $lanes] lanes, [dict size $srams] batch SRAM halves, [dict size $banks] bank halves"

  lassign [lane_row $lanes $core $target(channel) [expr {round(0.192 * $dbu) - 1}]] row_faults channels
  check [expr {[llength $row_faults] == 0}] \
    "lanes in one row on the north edge from lane 0 in the west, channels up to $target(channel) um[expr {[llength $row_faults] ? ": [lrange $row_faults 0 4]" : ""}]"

  set crowded [cells_in_channels $channels]
  check [expr {$crowded == 0}] "$crowded cells in the lane channels"

  # Pins of the memories are on their west edge in R0
  set slice_faults {}
  set bank_pitch [expr {round($target(bank_pitch) * $dbu)}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set west_lane [[dict get $lanes [expr {2 * $pair}]] getBBox]
    set east_lane [[dict get $lanes [expr {2 * $pair + 1}]] getBBox]
    foreach side {a b} orient {MY R0} {
      set low [dict get $srams $side${pair}low]
      set high [dict get $srams $side${pair}high]
      if {[$low getOrient] ne $orient || [$high getOrient] ne $orient} {
        lappend slice_faults "SRAM $side$pair turned"
      }
      set seam [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]
      if {[[$low getBBox] xMin] != [[$high getBBox] xMin] || $seam != round($target(sram_seam) * $dbu)} {
        lappend slice_faults "SRAM $side$pair halves not stacked $target(sram_seam) um apart"
      }
      if {[[$low getBBox] xMin] < [$west_lane xMin] || [[$low getBBox] xMax] > [$east_lane xMax]} {
        lappend slice_faults "SRAM $side$pair outside its lanes"
      }
    }
    if {[[[dict get $srams a${pair}low] getBBox] xMax] >= [[[dict get $srams b${pair}low] getBBox] xMin]} {
      lappend slice_faults "SRAMs of pair $pair do not face each other"
    }
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] orient {R0 MY} {
      set lane_box [[dict get $lanes $lane] getBBox]
      set lower [dict get $banks ${lane}0]
      set upper [dict get $banks ${lane}1]
      foreach half [list $lower $upper] {
        if {[$half getOrient] ne $orient || [[$half getBBox] xMin] < [$lane_box xMin] || [[$half getBBox] xMax] > [$lane_box xMax]} {
          lappend slice_faults "bank $lane turned or off its lane"
        }
      }
      if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin] || [[$upper getBBox] yMin] - [[$lower getBBox] yMin] != $bank_pitch} {
        lappend slice_faults "bank $lane halves not stacked at $target(bank_pitch) um"
      }
    }
  }
  check [expr {[llength $slice_faults] == 0}] \
    "SRAM halves stacked $target(sram_seam) um apart and facing across each pair under its lanes, bank halves stacked at $target(bank_pitch) um under their own lanes[expr {[llength $slice_faults] ? ": [lrange $slice_faults 0 4]" : ""}]"

  set track [expr {round($target(track_pitch) * $dbu)}]
  set off_track {}
  foreach inst [concat [dict values $srams] [dict values $banks]] {
    if {[lindex [$inst getLocation] 1] % $track != 0} {
      lappend off_track [$inst getName]
    }
  }
  check [expr {[llength $off_track] == 0}] \
    "[expr {32 - [llength $off_track]}] of 32 memories with their M4 pins on the $target(track_pitch) um tracks[expr {[llength $off_track] ? ": not [lrange $off_track 0 4]" : ""}]"

  set overlaps [macro_overlaps]
  check [expr {$overlaps == 0}] "$overlaps overlapping pairs of macros"

  set short [short_rows $target(min_row)]
  check [expr {$short == 0}] "$short rows shorter than $target(min_row) um"
}

# Macros of the tall outline: column k holds lane 2k in the north row (R0,
# pins south) and lane 2k+1 in the south row (FS, pins north), column 0 at
# the west and the columns flush with the core's east edge. Channels within
# a row are no wider than the target and free of cells, and the rows' middles
# lie a whole number of mesh pitches apart, to within half an M6 track pitch.
# The SRAMs stand in one row in the band, pair k in column k with its pin
# edges facing, and each lane's bank between the SRAM row and its own lane,
# leaving a register band of at least the target's depth along each lane's
# pin edge. No two macros overlap.
if {$level eq "cov_engine" && $outline eq "_tall"} {
  set lanes [instances_of cov_lane {g_slice\\?\[(\d+)\\?\]\.u_lane}]
  set srams [instances_of fakeram_256x128 {u_bin_([ab]\d)\.u_macro}]
  set banks [instances_of fakeregfile_128x64 {g_slice\\?\[(\d+)\\?\]\.u_bank}]
  check [expr {[dict size $lanes] == $target(lanes) && [dict size $srams] == 8 && [dict size $banks] == 8}] \
    "[dict size $lanes] lanes, [dict size $srams] batch SRAMs, [dict size $banks] banks"

  set row_faults {}
  set channels {}
  set rows [dict create north {} south {}]
  for {set lane 0} {$lane < [dict size $lanes]} {incr lane} {
    set inst [dict get $lanes $lane]
    set box [$inst getBBox]
    set column [expr {$lane / 2}]
    set row [expr {$lane % 2 ? "south" : "north"}]
    set orient [expr {$lane % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $orient} {
      lappend row_faults "lane $lane is [$inst getOrient], not $orient"
    }
    dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$lane % 2 == 1} {
      set north [[dict get $lanes [expr {$lane - 1}]] getBBox]
      if {[$north xMin] != [$box xMin] || [$north yMin] <= [$box yMax]} {
        lappend row_faults "lane $lane not under lane [expr {$lane - 1}] in column $column"
      }
    }
  }
  foreach row {north south} {
    set boxes [dict get $rows $row]
    if {[llength [lsort -unique [lmap box $boxes { lindex $box 1 }]]] != 1} {
      lappend row_faults "the $row row is not level"
    }
    for {set column 1} {$column < [llength $boxes]} {incr column} {
      lassign [lindex $boxes [expr {$column - 1}]] x1 y1 west_right y2
      lassign [lindex $boxes $column] east_left
      set gap [microns [expr {$east_left - $west_right}]]
      if {$gap <= 0 || $gap > $target(channel)} {
        lappend row_faults [format "%s channel %d is %.3f um" $row $column $gap]
      }
      lappend channels [list $west_right $y1 $east_left $y2]
    }
  }
  if {[llength [dict get $rows north]] && [microns [expr {[$core xMax] - [lindex [dict get $rows north] end 2]}]] > 0.2} {
    lappend row_faults "the columns end short of the core's east edge"
  }
  set north_middle [microns [expr {([lindex [dict get $rows north] 0 1] + [lindex [dict get $rows north] 0 3]) / 2}]]
  set south_middle [microns [expr {([lindex [dict get $rows south] 0 1] + [lindex [dict get $rows south] 0 3]) / 2}]]
  set pitches [expr {($north_middle - $south_middle) / $target(mesh_pitch)}]
  if {abs($pitches - round($pitches)) * $target(mesh_pitch) > 0.032} {
    lappend row_faults [format "row middles %.3f um apart, %.3f mesh pitches" [expr {$north_middle - $south_middle}] $pitches]
  }
  check [expr {[llength $row_faults] == 0}] \
    "lanes in two rows of four at the east, south row mirrored, channels up to $target(channel) um, row middles [format %.3f [expr {$north_middle - $south_middle}]] um apart[expr {[llength $row_faults] ? ": [lrange $row_faults 0 4]" : ""}]"

  set crowded [cells_in_channels $channels]
  check [expr {$crowded == 0}] "$crowded cells in the lane channels"

  # Pins of the memories are on their west edge in R0
  set slice_faults {}
  set band_bottom [lindex [dict get $rows south] 0 3]
  set band_top [lindex [dict get $rows north] 0 1]
  set sram_rows {}
  set depth_north Inf
  set depth_south Inf
  for {set pair 0} {$pair < 4} {incr pair} {
    set sram_a [dict get $srams a$pair]
    set sram_b [dict get $srams b$pair]
    set lane_box [[dict get $lanes [expr {2 * $pair}]] getBBox]
    lappend sram_rows [[$sram_a getBBox] yMin] [[$sram_b getBBox] yMin]
    if {[$sram_a getOrient] ne "MY" || [$sram_b getOrient] ne "R0" ||
        [[$sram_a getBBox] xMax] >= [[$sram_b getBBox] xMin]} {
      lappend slice_faults "SRAMs of pair $pair do not face each other"
    }
    set reach [expr {round($target(channel) * $dbu)}]
    if {[[$sram_a getBBox] xMin] < [$lane_box xMin] - $reach || [[$sram_b getBBox] xMax] > [$lane_box xMax]} {
      lappend slice_faults "SRAMs of pair $pair outside column $pair"
    }
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      set bank [[dict get $banks $lane] getBBox]
      if {[$bank xMin] < [$lane_box xMin] - $reach || [$bank xMax] > [$lane_box xMax]} {
        lappend slice_faults "bank $lane outside column $pair"
      }
      if {$lane % 2 == 0} {
        if {[$bank yMin] < [[$sram_a getBBox] yMax] || [$bank yMax] > $band_top} {
          lappend slice_faults "bank $lane not between the SRAM row and lane $lane"
        }
        set depth_north [expr {min($depth_north, [microns [expr {$band_top - [$bank yMax]}]])}]
      } else {
        if {[$bank yMax] > [[$sram_a getBBox] yMin] || [$bank yMin] < $band_bottom} {
          lappend slice_faults "bank $lane not between lane $lane and the SRAM row"
        }
        set depth_south [expr {min($depth_south, [microns [expr {[$bank yMin] - $band_bottom}]])}]
      }
    }
  }
  if {[llength [lsort -unique $sram_rows]] != 1} {
    lappend slice_faults "the SRAMs are not in one row"
  }
  check [expr {[llength $slice_faults] == 0}] \
    "SRAM pairs face each other in one row, each in its column, banks between the SRAM row and their own lanes[expr {[llength $slice_faults] ? ": [lrange $slice_faults 0 4]" : ""}]"
  check [expr {min($depth_north, $depth_south) >= $target(band_depth)}] [format \
    "register bands at the lanes' pin edges %.1f um (north) and %.1f um (south) deep, target at least %.1f um" \
    $depth_north $depth_south $target(band_depth)]

  set overlaps [macro_overlaps]
  check [expr {$overlaps == 0}] "$overlaps overlapping pairs of macros"

  set short [short_rows $target(min_row)]
  check [expr {$short == 0}] "$short rows shorter than $target(min_row) um"
}

# Macros of the compact top: the release's lane row along the north edge,
# its top edge within one period of the M4 and M6 tracks under the core's
# top, every lane at its x phase in the period of sites and M5 tracks and its
# pin edge at its phase in the period of the M4 and M6 tracks; the release's
# slices under the lane pairs, each bank outside its pair's SRAMs (the even
# lane's west of SRAM A, the odd lane's east of SRAM B), every memory's y
# origin on the memory grid and the M4 tracks and its x origin at its
# released phase. No two macros overlap.
if {$level eq "cov_engine" && $outline eq "_compact"} {
  set lanes [instances_of cov_lane {g_slice\\?\[(\d+)\\?\]\.u_lane}]
  set srams [instances_of fakeram_256x128 {u_bin_([ab]\d)\.u_macro}]
  set banks [instances_of fakeregfile_128x64 {g_slice\\?\[(\d+)\\?\]\.u_bank}]
  check [expr {[dict size $lanes] == $target(lanes) && [dict size $srams] == 8 && [dict size $banks] == 8}] \
    "[dict size $lanes] lanes, [dict size $srams] batch SRAMs, [dict size $banks] banks"

  lassign [lane_row $lanes $core $target(channel) [expr {round(0.192 * $dbu) - 1}]] row_faults channels
  check [expr {[llength $row_faults] == 0}] \
    "lanes in one row on the north edge from lane 0 in the west, channels up to $target(channel) um[expr {[llength $row_faults] ? ": [lrange $row_faults 0 4]" : ""}]"

  set crowded [cells_in_channels $channels]
  check [expr {$crowded == 0}] "$crowded cells in the lane channels"

  # Lane phases in absolute DEF units: x of the origin, y of the south (pin) edge
  lassign $target(lane_phase) x_period x_phase y_period y_phase
  set phase_faults {}
  for {set lane 0} {$lane < [dict size $lanes]} {incr lane} {
    set inst [dict get $lanes $lane]
    lassign [$inst getLocation] x y
    set x_off [expr {($x - round($x_phase * $dbu)) % round($x_period * $dbu)}]
    set y_off [expr {([[$inst getBBox] yMin] - round($y_phase * $dbu)) % round($y_period * $dbu)}]
    if {$x_off != 0 || $y_off != 0} {
      lappend phase_faults [format "lane %d at x phase %.3f um and y phase %.3f um" $lane \
        [microns [expr {$x % round($x_period * $dbu)}]] [microns [expr {[[$inst getBBox] yMin] % round($y_period * $dbu)}]]]
    }
  }
  check [expr {[llength $phase_faults] == 0}] [format \
    "%d of %d lanes at x phase %.3f um in the %.3f um period with their pin edge at %.3f um in the %.3f um period%s" \
    [expr {[dict size $lanes] - [llength $phase_faults]}] [dict size $lanes] $x_phase $x_period $y_phase $y_period \
    [expr {[llength $phase_faults] ? ": not [lrange $phase_faults 0 4]" : ""}]]

  # The release's slices, each bank outside its pair's SRAMs, all under the lane row
  set slice_faults [released_slice_faults $lanes $srams $banks]
  set lane_bottom [[[dict get $lanes 0] getBBox] yMin]
  for {set pair 0} {$pair < 4} {incr pair} {
    set sram_a [[dict get $srams a$pair] getBBox]
    set sram_b [[dict get $srams b$pair] getBBox]
    if {[[[dict get $banks [expr {2 * $pair}]] getBBox] xMax] > [$sram_a xMin]} {
      lappend slice_faults "bank [expr {2 * $pair}] not west of SRAM a$pair"
    }
    if {[[[dict get $banks [expr {2 * $pair + 1}]] getBBox] xMin] < [$sram_b xMax]} {
      lappend slice_faults "bank [expr {2 * $pair + 1}] not east of SRAM b$pair"
    }
  }
  foreach inst [concat [dict values $srams] [dict values $banks]] {
    if {[[$inst getBBox] yMax] > $lane_bottom} {
      lappend slice_faults "[string map {\\ ""} [$inst getName]] not under the lane row"
    }
  }
  check [expr {[llength $slice_faults] == 0}] \
    "SRAM pairs face each other under their lanes, banks under their own lanes west of SRAM A and east of SRAM B[expr {[llength $slice_faults] ? ": [lrange $slice_faults 0 4]" : ""}]"

  # Memory origins: y on the memory grid and the M4 tracks, x at the released
  # phase of each kind of memory
  set grid [expr {round($target(memory_grid) * $dbu)}]
  set track [expr {round($target(track_pitch) * $dbu)}]
  set memories [dict create]
  set phases [lassign $target(memory_phase) period]
  set period [expr {round($period * $dbu)}]
  for {set pair 0} {$pair < 4} {incr pair} {
    dict set memories "SRAM a$pair" [list [dict get $srams a$pair] [dict get $phases sram_a]]
    dict set memories "SRAM b$pair" [list [dict get $srams b$pair] [dict get $phases sram_b]]
    dict set memories "bank [expr {2 * $pair}]" [list [dict get $banks [expr {2 * $pair}]] [dict get $phases west_bank]]
    dict set memories "bank [expr {2 * $pair + 1}]" [list [dict get $banks [expr {2 * $pair + 1}]] [dict get $phases east_bank]]
  }
  set off_grid {}
  set off_phase {}
  dict for {name memory} $memories {
    lassign $memory inst phase
    lassign [$inst getLocation] x y
    if {$y % $grid != 0 || $y % $track != 0} {
      lappend off_grid [format "%s at y %.3f um" $name [microns $y]]
    }
    if {($x - round($phase * $dbu)) % $period != 0} {
      lappend off_phase [format "%s at %.3f um, not %.3f um" $name [microns [expr {$x % $period}]] $phase]
    }
  }
  check [expr {[llength $off_grid] == 0}] \
    "[expr {16 - [llength $off_grid]}] of 16 memories with their y origin on the $target(memory_grid) um memory grid and the $target(track_pitch) um M4 tracks[expr {[llength $off_grid] ? ": not [lrange $off_grid 0 4]" : ""}]"
  check [expr {[llength $off_phase] == 0}] [format \
    "%d of 16 memories at their released x phases in the %.3f um period (SRAM A %.3f, SRAM B %.3f, west bank %.3f, east bank %.3f um)%s" \
    [expr {16 - [llength $off_phase]}] [microns $period] [dict get $phases sram_a] [dict get $phases sram_b] \
    [dict get $phases west_bank] [dict get $phases east_bank] [expr {[llength $off_phase] ? ": [join [lrange $off_phase 0 4] {; }]" : ""}]]

  set overlaps [macro_overlaps]
  check [expr {$overlaps == 0}] "$overlaps overlapping pairs of macros"

  set short [short_rows $target(min_row)]
  check [expr {$short == 0}] "$short rows shorter than $target(min_row) um"
}

# Signal pins: lane pins on its south edge, top pins on the edges of the order file
set pin_faults {}
set pin_count 0
if {$level eq "cov_engine"} {
  set sides [dict create]
  set listed {}
  set pin_file [expr {[info exists target(pin_order)] ? $target(pin_order) : "constraints/cov_engine$outline.pins"}]
  set order [open $pin_file]
  foreach line [split [read $order] \n] {
    if {[llength $line] == 2} {
      dict set sides [lindex $line 0] [lindex $line 1]
      lappend listed [lindex $line 0]
    }
  }
  close $order
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set edge south
  if {$level eq "cov_engine"} {
    set edge [expr {[dict exists $sides $name] ? [dict get $sides $name] : "none"}]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $edge {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        default { set on_edge 0 }
      }
      if {!$on_edge || $layer ni $target(pin_layer)} {
        lappend pin_faults "$name ($layer)"
      }
    }
  }
}
check [expr {[llength $pin_faults] == 0}] \
  "$pin_count signal pins on their edges and layers[expr {[llength $pin_faults] ? ": not [lrange $pin_faults 0 9]" : ""}]"

# Pin order of the 64-bit-memory and compact tops: along each edge from the
# west, every pin lies east of the one before it in the pin-order file
if {$memory eq "_m64" || $outline eq "_compact"} {
  set order_faults {}
  set previous [dict create]
  foreach name $listed {
    set edge [dict get $sides $name]
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $previous $edge]} {
      lassign [dict get $previous $edge] last_name last_x
      if {$x <= $last_x} {
        lappend order_faults "$name not east of $last_name"
      }
    }
    dict set previous $edge [list $name $x]
  }
  check [expr {[llength $order_faults] == 0}] \
    "[llength $listed] pins in the order of $pin_file from the west[expr {[llength $order_faults] ? ": [lrange $order_faults 0 4]" : ""}]"
}

# Pin order of the tall outline: along each edge from the north, every pin
# lies below the one before it in the pin-order file
if {$outline eq "_tall"} {
  set order_faults {}
  set previous [dict create]
  foreach name $listed {
    set edge [dict get $sides $name]
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[dict exists $previous $edge]} {
      lassign [dict get $previous $edge] last_name last_y
      if {$y >= $last_y} {
        lappend order_faults "$name not below $last_name"
      }
    }
    dict set previous $edge [list $name $y]
  }
  check [expr {[llength $order_faults] == 0}] \
    "[llength $listed] pins in the order of constraints/cov_engine$outline.pins from the north[expr {[llength $order_faults] ? ": [lrange $order_faults 0 4]" : ""}]"
}

# Supply pins on the supply layer, and nothing above it
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $target(supply_layer)}] "$net_name pins on [expr {[llength $layers] ? $layers : "no layer"}], target $target(supply_layer)"
}

# Placement and scan chains
if {$stage eq "place"} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  check [expr {$unplaced == 0}] "every instance placed ($unplaced not)"

  # A chain runs from a scan_in port through SI pins to a scan_out port.
  # Buffers and inverters on the way are followed.
  proc next_flops {net} {
    set found {}
    set out ""
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          set out [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm getIoType] eq "INPUT"} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
    list $found $out
  }

  set chains 0
  set stitched 0
  set chain_faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lassign [next_flops [$bterm getNet]] flops out
    if {[llength $flops] == 0} {
      continue
    }
    set length 0
    while {[llength $flops] == 1 && $length < 100000} {
      incr length
      lassign [next_flops [[[lindex $flops 0] findITerm QN] getNet]] flops out
    }
    if {[llength $flops] != 0 || $out eq ""} {
      lappend chain_faults "$name breaks after $length flops"
      continue
    }
    incr chains
    incr stitched $length
    puts "Chain $name to $out: $length flops"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  check [expr {$chains == $target(chains) && [llength $chain_faults] == 0}] \
    "$chains scan chains, target $target(chains) [join $chain_faults {, }]"
  check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"
}

# Spare cells
# Groups are named spare_COLUMN_ROW_*. Each must hold the mix of SPARE_GROUP
# and its two ties, the spares must come to the share of the placed cells
# that the target gives, and every register must have a group within reach.
# Where the settings give SPARE_MAX_FLOPS, a group may hold from the flops of
# SPARE_GROUP up to that many, and every control register of the target must
# have a spare flop within reach.
if {$stage eq "place"} {
  set mix [dict create TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1]
  set flop_cell ""
  foreach entry [dict get $settings SPARE_GROUP] {
    lassign [split $entry :] name count
    dict set mix $name $count
    if {[string match SDFH* $name]} {
      set flop_cell $name
    }
  }
  set spare_flops {}
  set placed 0
  set spare_cells 0
  set spare_area 0.0
  array set group_cells {}
  array set group_x {}
  array set group_y {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr placed
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[regexp {^(spare_\d+_\d+)_} $name -> group]} {
      incr spare_cells
      set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
      dict incr group_cells($group) [$master getName]
      lappend group_x($group) $x
      lappend group_y($group) $y
      if {[string match SDFH* [$master getName]]} {
        lappend spare_flops [list $x $y]
      }
    } elseif {[string match SDFH* [$master getName]]} {
      lappend registers [list $name $x $y]
    }
  }
  set incomplete {}
  set centres {}
  foreach group [lsort -dictionary [array names group_cells]] {
    set cells $group_cells($group)
    if {[dict exists $settings SPARE_MAX_FLOPS] && [dict exists $cells $flop_cell] &&
        [dict get $cells $flop_cell] >= [dict get $mix $flop_cell] &&
        [dict get $cells $flop_cell] <= [dict get $settings SPARE_MAX_FLOPS]} {
      dict set cells $flop_cell [dict get $mix $flop_cell]
    }
    if {[lsort -stride 2 $cells] ne [lsort -stride 2 $mix]} {
      lappend incomplete $group
    }
    set count [llength $group_x($group)]
    lappend centres [list [expr {[tcl::mathop::+ {*}$group_x($group)] / $count}] \
                          [expr {[tcl::mathop::+ {*}$group_y($group)] / $count}]]
  }
  set groups [array size group_cells]
  if {[dict exists $settings SPARE_MAX_FLOPS]} {
    set mix_text [format "%d cells and %d to %d %s each, %d flops in all," \
      [expr {[tcl::mathop::+ {*}[dict values $mix]] - [dict get $mix $flop_cell]}] \
      [dict get $mix $flop_cell] [dict get $settings SPARE_MAX_FLOPS] $flop_cell [llength $spare_flops]]
  } else {
    set mix_text "each of [tcl::mathop::+ {*}[dict values $mix]] cells"
  }
  check [expr {$groups > 0 && [llength $incomplete] == 0}] \
    "$groups spare groups, $mix_text in the mix of SPARE_GROUP\
     [expr {[llength $incomplete] ? "(incomplete: [join $incomplete {, }])" : ""}]"
  set share [expr {$placed ? 100.0 * $spare_cells / $placed : 0.0}]
  lassign $target(spare_share) least most
  check [expr {$share >= $least && $share <= $most}] [format \
    "spares %d cells, %.2f%% of %d placed cells (target %.1f to %.1f%%), %.1f um2" \
    $spare_cells $share $placed $least $most $spare_area]

  set farthest 0.0
  set farthest_register ""
  foreach register $registers {
    lassign $register name x y
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_register $name
    }
  }
  set farthest [microns $farthest]
  check [expr {$farthest <= $target(spare_reach)}] [format \
    "every register within %.1f um of a spare group (farthest %.1f um, %s)" \
    $target(spare_reach) $farthest $farthest_register]

  # Control registers by unit: the top's units, the units inside u_apb,
  # u_frontend and each slice, and the synchronizers of each unit apart.
  # Each unit's farthest register from the nearest spare flop must lie within
  # reach, and the spare flops within reach of the unit's centre are counted
  # for an ECO that adds several stages there. Distances are straight lines
  # between cell origins, as for the groups above.
  if {[info exists target(control_reach)]} {
    array set unit_registers {}
    foreach register $registers {
      set name [lindex $register 0]
      set control 0
      foreach pattern $target(control_registers) {
        if {[string match $pattern $name]} {
          set control 1
          break
        }
      }
      if {!$control} {
        continue
      }
      set path [string map {\\ ""} $name]
      if {![regexp {^(u_apb\.u_\w+|u_frontend\.u_\w+|g_slice\[\d+\]\.u_\w+|u_\w+)} $path -> unit]} {
        set unit other
      }
      if {$unit ne "u_reset" && [string match *.u_sync_* $path]} {
        append unit .u_sync_*
      }
      lappend unit_registers($unit) $register
    }
    check [expr {[array size unit_registers] > 0}] "[array size unit_registers] units with control registers"

    set reach [expr {$target(control_reach) * $dbu}]
    foreach unit [lsort -dictionary [array names unit_registers]] {
      set farthest 0.0
      set farthest_register ""
      set sum_x 0.0
      set sum_y 0.0
      foreach register $unit_registers($unit) {
        lassign $register name x y
        set nearest Inf
        foreach flop $spare_flops {
          lassign $flop fx fy
          set nearest [expr {min($nearest, hypot($x - $fx, $y - $fy))}]
        }
        if {$nearest >= $farthest} {
          set farthest $nearest
          set farthest_register $name
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $unit_registers($unit)]
      set centre_x [expr {$sum_x / $count}]
      set centre_y [expr {$sum_y / $count}]
      set near_flops 0
      foreach flop $spare_flops {
        lassign $flop fx fy
        if {hypot($centre_x - $fx, $centre_y - $fy) <= $reach} {
          incr near_flops
        }
      }
      check [expr {$farthest <= $reach}] [format \
        "%s: %d control registers within %.1f um of a spare flop (farthest %.1f um, %s), %d spare flops within reach of their centre" \
        $unit $count $target(control_reach) [microns $farthest] $farthest_register $near_flops]
    }
  }
}

if {$failures} {
  puts "floorplan_check: $failures targets missed"
  exit 1
}
puts "floorplan_check: every target met"
