# Derivative's floorplan: the cells' area with their scan flops and the
# macros' area in the fixed outline (the lanes at their abstract's size)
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

# Utilization of the fixed core
lassign $::env(CORE_AREA) x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
puts [format "Engine cells %.1f um2, macros %.1f um2, utilization %.1f%% of the fixed core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
