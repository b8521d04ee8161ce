# Outline of the derivative from the netlist's area with its scan flops and
# the macros at their outlines (the lanes at their abstract's size)
set block [ord::get_db_block]

# The REVISION tie cells are dont_touch from here on. The flow's tie repair
# would otherwise give each load a new tie cell and drop the unloaded half of
# every pair.
foreach inst [$block getInsts] {
  if {[string match u_apb.u_regs.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro area, each flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [master_area $scan_master]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core of that area at the target utilization, with the height ENGINE_ASPECT
# times the width, snapped to sites and rows
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / ($::env(ENGINE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(ENGINE_ASPECT))}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# The margins keep the supply straps off the pin edges, west and east
set margin_x $::env(ENGINE_MARGIN_X)
set margin_y $::env(ENGINE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Engine cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2, height over width %.3f)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
