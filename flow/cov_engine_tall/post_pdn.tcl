# Lanes' pin edges kept free of M7 straps
# The lanes' signal pins line the whole pin edge on M5, and M7 straps over
# them or ending beside them hem in the router there. Every M7 strap and via
# is cut out of a band from 2 um outside to 4 um inside each lane's pin edge,
# which is the south edge of a lane in the north row and the north edge of a
# mirrored lane in the south row. The M8 pair in that band still joins the
# lanes through the pairs beside it.
# The lanes' own M6 stripes, laid from each lane's lower edge, end with a
# single stripe across its upper edge, which is the pin edge of a mirrored
# lane. There it covered every pin, and the router found no access to them,
# so M6 stripes and their vias within a lane's band go as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outside [expr {round(2.0 * $dbu)}]
set inside [expr {round(4.0 * $dbu)}]

set bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cov_lane"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      lappend bands [list [$box xMin] [expr {[$box yMax] - $inside}] [$box xMax] [expr {[$box yMax] + $outside}]]
    } else {
      lappend bands [list [$box xMin] [expr {[$box yMin] - $outside}] [$box xMax] [expr {[$box yMin] + $inside}]]
    }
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
set stripes 0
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
        if {$via ne "NULL" && ([[$via getTopLayer] getName] in {M6 M7} || [[$via getBottomLayer] getName] eq "M7")} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] eq "M6"} {
        odb::dbSBox_destroy $sbox
        incr stripes
        continue
      }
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
puts "Lanes' pin edges: $cut M7 straps cut, $stripes M6 stripes and $removed vias removed"
