# Spare cell groups on a regular grid over the standard-cell area, after the
# first global placement. SPARE_GROUP lists CELL:COUNT of one group and
# SPARE_GRID the columns and rows of the grid, whose points sit at the
# centres of equal cells of the core. A group stands on two rows around its
# grid point, or on the nearest free place within half a pitch where a
# macro, a blockage or a fence covers the point. Detailed placement then
# legalizes the groups with the rest.
#
# Every input of a group is tied low by the group's own TIELO, and a TIEHI
# stands beside it for an ECO. The logic cells and ties are dont_touch, so
# that repair neither sizes nor removes them. Spare flops take the core clock
# here, so that the tree builder balances them with their neighbours and an
# ECO never has to touch a clock net. They stay free of dont_touch, which
# would stop the tree builder, and D, SI and SE are tied low.

# Hooks are sourced inside a procedure, so the script keeps its values in a
# namespace of its own
namespace eval spare_cells {
  foreach name {obstacles row_pieces row_heights row_height site_width group_width clearance pitch_x pitch_y} {
    variable $name
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $::env(SPARE_GRID) columns rows
  set pitch_x [expr {[$core dx] / $columns}]
  set pitch_y [expr {[$core dy] / $rows}]
  set group_width [expr {round(6.0 * $dbu)}]
  set clearance [expr {round(1.0 * $dbu)}]

  set group_masters {}
  foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare_cells: no cell $name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend group_masters $master
    }
  }

  # Rows by height, with the x extents of their pieces
  set site_width 0
  array set row_pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
  }
  set row_heights [lsort -integer [array names row_pieces]]

  # Areas that take no group: macros and blocks with a halo, blockages, fences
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

  # A free place for a group: left edge and the lower of its two rows
  proc group_place {x y} {
    variable group_width
    variable site_width
    variable row_heights
    variable row_height
    variable clearance
    set x0 [expr {$x - $group_width / 2}]
    set x0 [expr {$x0 - $x0 % $site_width}]
    set x1 [expr {$x0 + $group_width}]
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
  proc nearest_place {x y} {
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
          set place [group_place [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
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

  # Clock of the spare flops
  set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]

  # Groups
  set offset_x [expr {[$core xMin] + $pitch_x / 2}]
  set offset_y [expr {[$core yMin] + $pitch_y / 2}]
  set groups 0
  set cells 0
  set dropped {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$offset_x + $column * $pitch_x}]
      set y [expr {$offset_y + $row * $pitch_y}]
      set place [nearest_place $x $y]
      if {$place eq ""} {
        lappend dropped "${column}_$row"
        continue
      }
      lassign $place left lower
      set prefix spare_${column}_$row

      set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie_low]
      set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${prefix}_tie_high]
      set low_net [odb::dbNet_create $block ${prefix}_low]
      [$tie_low findITerm L] connect $low_net

      # Cells along the lower row, then the upper one
      set x $left
      set y $lower
      set index 0
      foreach master [concat [list [$tie_low getMaster] [$tie_high getMaster]] $group_masters] {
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
        if {$x + [$master getWidth] > $left + $group_width && $y == $lower} {
          set x $left
          set y [expr {$lower + $row_height}]
        }
        set orient [lindex [row_piece $y $x [expr {$x + [$master getWidth]}]] 2]
        $inst setOrient [expr {$orient eq "" ? "R0" : $orient}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match SDFH* [$master getName]]} {
          $inst setDoNotTouch 1
        }
        set x [expr {$x + [$master getWidth]}]
        incr index
        incr cells
      }
      $low_net setDoNotTouch 1
      incr groups
    }
  }
  # The grid was built before these cells, so their supply pins join it here
  global_connect

  puts "spare_cells: $groups groups of [expr {[llength $group_masters] + 2}] cells, $cells cells,\
        grid $columns x $rows at [expr {$pitch_x / double($dbu)}] x [expr {$pitch_y / double($dbu)}] um"
  if {[llength $dropped]} {
    puts "spare_cells: no free place near grid points [join $dropped {, }]"
  }
}
