# Spare cell groups of the grade's top, with more spare flops where control registers gather

# Hooks are sourced inside a procedure, so every value lives in a namespace
# of its own and the work is done in procedures
namespace eval spare_cells {
  # Width of a group's two rows. The lower row is filled first, so it must
  # leave room after its half for the widest cell.
  proc group_width {flops} {
    variable mix
    variable flop_master
    variable least_width
    variable site_width
    variable tie_low_master
    variable tie_high_master
    set total [expr {[$tie_low_master getWidth] + [$tie_high_master getWidth]}]
    set widest 0
    foreach {master count} $mix {
      if {$master eq $flop_master} {
        set count $flops
      }
      set total [expr {$total + $count * [$master getWidth]}]
      set widest [expr {max($widest, [$master getWidth])}]
    }
    set width [expr {($total + $widest + 1) / 2}]
    set width [expr {$width + ($site_width - $width % $site_width) % $site_width}]
    expr {max($width, $least_width)}
  }

  proc overlaps {x0 y0 x1 y1} {
    variable obstacles
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        return 1
      }
    }
    return 0
  }

  # The row piece at height y that holds x0 to x1, or nothing
  proc row_piece {y x0 x1} {
    variable row_pieces
    if {![info exists row_pieces($y)]} {
      return ""
    }
    foreach piece $row_pieces($y) {
      lassign $piece px0 px1
      if {$px0 <= $x0 && $px1 >= $x1} {
        return $piece
      }
    }
    return ""
  }

  # A free place for a group of the given width around x, y: its left edge
  # and the lower of its two rows
  proc group_place {x y width} {
    variable site_width
    variable row_heights
    variable row_height
    variable clearance
    set x0 [expr {$x - $width / 2}]
    set x0 [expr {$x0 - $x0 % $site_width}]
    set x1 [expr {$x0 + $width}]
    foreach lower $row_heights {
      if {$lower > $y - $row_height && $lower <= $y} {
        set upper [expr {$lower + $row_height}]
        if {[row_piece $lower $x0 $x1] eq "" || [row_piece $upper $x0 $x1] eq ""} {
          return ""
        }
        if {[overlaps [expr {$x0 - $clearance}] [expr {$lower - $clearance}] \
                      [expr {$x1 + $clearance}] [expr {$upper + $row_height + $clearance}]]} {
          return ""
        }
        return [list $x0 $lower]
      }
    }
    return ""
  }

  # Nearest free place within half a pitch, searched in rings of one row
  proc nearest_place {x y width} {
    variable row_height
    variable pitch_x
    variable pitch_y
    set step $row_height
    set reach [expr {min($pitch_x, $pitch_y) / 2}]
    for {set ring 0} {$ring * $step <= $reach} {incr ring} {
      set best ""
      set best_distance 0
      for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
        for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} {
            continue
          }
          set place [group_place [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] $width]
          set distance [expr {hypot($dx, $dy)}]
          if {$place ne "" && ($best eq "" || $distance < $best_distance)} {
            set best $place
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        return $best
      }
    }
    return ""
  }

  proc place_groups {} {
    variable mix
    variable flop_master
    variable least_width
    variable site_width
    variable row_height
    variable row_pieces
    variable row_heights
    variable obstacles
    variable clearance
    variable pitch_x
    variable pitch_y
    variable tie_low_master
    variable tie_high_master

    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign $::env(SPARE_GRID) columns rows

    # The grid spans the core below the blocks of SPARE_GRID_BELOW (the lane
    # row), which take no group
    set grid_top [$core yMax]
    if {[info exists ::env(SPARE_GRID_BELOW)]} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(SPARE_GRID_BELOW)} {
          set grid_top [expr {min($grid_top, [[$inst getBBox] yMin])}]
        }
      }
    }
    set pitch_x [expr {[$core dx] / $columns}]
    set pitch_y [expr {($grid_top - [$core yMin]) / $rows}]
    set least_width [expr {round(6.0 * $dbu)}]
    set clearance [expr {round(1.0 * $dbu)}]
    set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_R]

    # Group mix. The flop's count in SPARE_GROUP is the least a group takes.
    set mix {}
    set flop_master ""
    foreach entry $::env(SPARE_GROUP) {
      lassign [split $entry :] name count
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spare_cells: no cell $name"
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        set flop_master $master
        set least_flops $count
      }
      lappend mix $master $count
    }
    if {$flop_master eq ""} {
      error "spare_cells: no flop in SPARE_GROUP"
    }

    # Rows by height, with the x extents of their pieces
    array unset row_pieces
    array set row_pieces {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
      set row_height [$box dy]
      set site_width [[$row getSite] getWidth]
    }
    set row_heights [lsort -integer [array names row_pieces]]

    # Areas that take no group: macros with a halo, blockages, fences
    set obstacles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - 2 * $clearance}] [expr {[$box yMin] - 2 * $clearance}] \
                               [expr {[$box xMax] + 2 * $clearance}] [expr {[$box yMax] + 2 * $clearance}]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    # Places of groups with the least flops
    set points {}
    set dropped {}
    set base_width [group_width $least_flops]
    set offset_x [expr {[$core xMin] + $pitch_x / 2}]
    set offset_y [expr {[$core yMin] + $pitch_y / 2}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$offset_x + $column * $pitch_x}]
        set y [expr {$offset_y + $row * $pitch_y}]
        set place [nearest_place $x $y $base_width]
        if {$place eq ""} {
          lappend dropped "${column}_$row"
          continue
        }
        lassign $place left lower
        lappend points [list ${column}_$row $x $y $left $lower \
          [expr {$left + $base_width / 2}] [expr {$lower + $row_height}]]
      }
    }

    # Control registers nearest to each group. A register counts once
    # however many bits it has, because an ECO adds state by the signal and
    # not by the bit, so a flop's bit index and the synthesis suffix after
    # "$" are dropped from its name.
    array set control {}
    foreach point $points {
      set control([lindex $point 0]) {}
    }
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
      }
      incr cells
      if {[$master findMTerm CLK] eq "NULL" || ([$master findMTerm Q] eq "NULL" && [$master findMTerm QN] eq "NULL")} {
        continue
      }
      set name [$inst getName]
      set matched 0
      foreach pattern $::env(SPARE_CONTROL) {
        if {[string match $pattern $name]} {
          set matched 1
          break
        }
      }
      if {!$matched} {
        continue
      }
      regsub {\$.*$} $name {} register
      regsub {\\?\[\d+\\?\]$} $register {} register
      lassign [$inst getLocation] x y
      set nearest ""
      set nearest_distance 0
      foreach point $points {
        lassign $point key - - - - centre_x centre_y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $key
          set nearest_distance $distance
        }
      }
      if {$nearest ne "" && $register ni $control($nearest)} {
        lappend control($nearest) $register
      }
    }

    # Flops per group. A group wants one flop for every
    # SPARE_REGISTERS_PER_FLOP control registers, up to SPARE_MAX_FLOPS. The
    # added flops go one at a time to the group with the most control
    # registers per flop, and stop before the spares pass SPARE_MAX_SHARE
    # percent of the level's cells, so that the neediest groups are served
    # first where the share runs out.
    array set flops {}
    foreach point $points {
      set flops([lindex $point 0]) $least_flops
    }
    set group_cells [expr {2 + [tcl::mathop::+ {*}[dict values $mix]]}]
    set spare_cells [expr {[llength $points] * $group_cells}]
    set share [expr {$::env(SPARE_MAX_SHARE) / 100.0}]
    set budget [expr {int(floor($share * $cells / (1.0 - $share))) - $spare_cells}]
    while {$budget > 0} {
      set neediest ""
      set most_per_flop 0.0
      foreach point $points {
        set key [lindex $point 0]
        set per_flop [expr {double([llength $control($key)]) / $flops($key)}]
        if {$flops($key) < $::env(SPARE_MAX_FLOPS) && $per_flop > $::env(SPARE_REGISTERS_PER_FLOP) &&
            $per_flop > $most_per_flop} {
          set neediest $key
          set most_per_flop $per_flop
        }
      }
      if {$neediest eq ""} {
        break
      }
      incr flops($neediest)
      incr budget -1
    }

    # Clock of the spare flops
    set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

    # Groups. A group with added flops is placed again for its width. Where
    # it finds no room it stays on the place of the least group, and detailed
    # placement moves what overlaps.
    set groups 0
    set placed_cells 0
    set flop_count 0
    set crowded {}
    foreach point $points {
      lassign $point key x y left lower
      set width [group_width $flops($key)]
      if {$flops($key) > $least_flops} {
        set place [nearest_place $x $y $width]
        if {$place ne ""} {
          lassign $place left lower
        } else {
          lappend crowded $key
        }
      }
      set prefix spare_$key

      set tie_low [odb::dbInst_create $block $tie_low_master ${prefix}_tie_low]
      set tie_high [odb::dbInst_create $block $tie_high_master ${prefix}_tie_high]
      set low_net [odb::dbNet_create $block ${prefix}_low]
      [$tie_low findITerm L] connect $low_net

      set group_masters {}
      foreach {master count} $mix {
        if {$master eq $flop_master} {
          set count $flops($key)
        }
        lappend group_masters {*}[lrepeat $count $master]
      }

      # Cells along the lower row, then the upper one
      set x $left
      set y $lower
      set index 0
      foreach master [concat [list $tie_low_master $tie_high_master] $group_masters] {
        if {$index < 2} {
          set inst [lindex [list $tie_low $tie_high] $index]
        } else {
          set kind [string tolower [lindex [split [$master getName] _] 0]]
          set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
              } else {
                $iterm connect $low_net
              }
            }
          }
        }
        if {$x + [$master getWidth] > $left + $width && $y == $lower} {
          set x $left
          set y [expr {$lower + $row_height}]
        }
        set orient [lindex [row_piece $y $x [expr {$x + [$master getWidth]}]] 2]
        $inst setOrient [expr {$orient eq "" ? "R0" : $orient}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$master eq $flop_master} {
          incr flop_count
        } else {
          $inst setDoNotTouch 1
        }
        set x [expr {$x + [$master getWidth]}]
        incr index
        incr placed_cells
      }
      $low_net setDoNotTouch 1
      incr groups
    }
    # The grid was built before these cells, so their supply pins join it here
    global_connect

    puts [format "spare_cells: %d groups, %d cells, %d flops, %.2f%% of %d cells, grid %d x %d at %.2f x %.3f um" \
      $groups $placed_cells $flop_count [expr {100.0 * $placed_cells / ($cells + $placed_cells)}] \
      [expr {$cells + $placed_cells}] $columns $rows [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}]]
    set grown {}
    foreach point $points {
      set key [lindex $point 0]
      if {$flops($key) > $least_flops} {
        lappend grown "$key $flops($key) ([llength $control($key)])"
      }
    }
    if {[llength $grown]} {
      puts "spare_cells: flops and control registers of the groups with more than $least_flops flops:\
            [join $grown {, }]"
    }
    if {[llength $crowded]} {
      puts "spare_cells: no room for the wider groups [join $crowded {, }], left on their first place"
    }
    if {[llength $dropped]} {
      puts "spare_cells: no free place near grid points [join $dropped {, }]"
    }
  }

  place_groups
}
