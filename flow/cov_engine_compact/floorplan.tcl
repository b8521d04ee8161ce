# Compact top in its fixed outline
set block [ord::get_db_block]

# The REVISION tie cells are dont_touch from here on. The flow's tie repair
# would otherwise give each load a new tie cell and drop the unloaded half of
# every pair.
foreach inst [$block getInsts] {
  if {[string match u_apb.u_regs.u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Cell and macro area against the fixed core, each flop counted as the scan
# flop that replaces it, as the release's outline counts them
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $::env(CORE_AREA) x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
lassign $::env(DIE_AREA) - - die_width die_height
puts [format "Engine cells %.1f um2, macros %.1f um2, utilization %.1f%% of the %.3f x %.3f um core, cells %.1f%% of the core outside the macros; die %.1f um2, width over height %.3f" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$x2 - $x1}] [expr {$y2 - $y1}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
