# Top of the grade in the outline of the 1.125 GHz top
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
# flop that replaces it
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
puts [format "Engine cells %.1f um2, macros %.1f um2, utilization %.1f%% of the fixed core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# scan_en untouched by the floorplan's repair
# The pins anchor scan_en to the first lane pin on its net. With the grade's
# 249 clock gates, the floorplan's setup repair buffered scan_en ahead of the
# lanes, the pin lost its anchor and moved 13.5 um, with four scan pins
# beside it, away from the 1.125 GHz top's pins. The hook after the floorplan
# frees the net again, before the scan flops join it and the pins are
# placed.
set_dont_touch [get_nets scan_en]
