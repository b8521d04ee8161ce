# Lanes' south edge kept free of M7 straps
# The lanes' signal pins line the whole south edge on M5, and M7 straps over
# them or ending beside them hem in the router there. Every M7 strap and via
# is cut out of a band from 2 um below to 4 um above each lane's south edge.
# The M8 pair in that band still joins the lanes through the pairs above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set below [expr {round(2.0 * $dbu)}]
set above [expr {round(4.0 * $dbu)}]

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cov_lane"} {
    set box [$inst getBBox]
    lappend bands [list [$box xMin] [expr {[$box yMin] - $below}] [$box xMax] [expr {[$box yMin] + $above}]]
  }
}

proc band_of {bands sbox} {
  foreach band $bands {
    lassign $band left bottom right top
    if {[$sbox xMin] >= $left && [$sbox xMax] <= $right && [$sbox yMin] < $top && [$sbox yMax] > $bottom} {
      return $band
    }
  }
  return ""
}

set cut 0
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set band [band_of $bands $sbox]
      if {$band eq ""} {
        continue
      }
      lassign $band left bottom right top
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && ([[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7")} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ne "M7"} {
        continue
      }
      if {[$sbox yMin] < $bottom} {
        odb::dbSBox_create $swire $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] $bottom STRIPE
      }
      if {[$sbox yMax] > $top} {
        odb::dbSBox_create $swire $layer [$sbox xMin] $top [$sbox xMax] [$sbox yMax] STRIPE
      }
      odb::dbSBox_destroy $sbox
      incr cut
    }
  }
}
puts "Lanes' south edges: $cut M7 straps cut, $removed vias removed"
