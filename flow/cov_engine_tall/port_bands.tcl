# Port registers in bands along the west edge: the input registers beside
# the tri_data pins in the north, the output registers beside the cov_data
# pins in the south. Each band is a fence of its own rows, so that the placer
# spreads the registers along their pins rather than around their logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_width [expr {round($::env(ENGINE_PORT_BAND) * $dbu)}]

proc is_register {inst} {
  string match {SDFH*} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Registers that take a port's bit, through repeaters
proc input_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst] && [$iterm getIoType] eq "INPUT"} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[input_registers [$output getNet]]
        }
      }
    }
  }
  return $found
}

# The register that drives a port's bit, through repeaters
proc output_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [output_register [$input getNet]]
      }
    }
  }
  return ""
}

proc port_span {block pattern} {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  list $low $high
}

proc make_band {block name span band_width registers} {
  set core [$block getCoreArea]
  lassign $span low high

  # The fence spans whole rows
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set low [expr {[$core yMin] + ($low - [$core yMin]) / $row_height * $row_height}]
  set high [expr {[$core yMin] + ($high - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $low [expr {[$core xMin] + $band_width}] $high
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $registers] {
    $group addInst $inst
  }
  puts [format "Engine band %s: %d registers over %.1f um" $name [llength [lsort -unique $registers]] \
    [expr {double($high - $low) / [$block getDbUnitsPerMicron]}]]
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match {tri_data*} [$bterm getName]]} {
    lappend inputs {*}[input_registers $net]
  } elseif {[string match {cov_data*} [$bterm getName]]} {
    set register [output_register $net]
    if {$register ne ""} {
      lappend outputs $register
    }
  }
}
make_band $block input_band [port_span $block tri_data*] $band_width $inputs
make_band $block output_band [port_span $block cov_data*] $band_width $outputs
