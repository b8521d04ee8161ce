# Grade top hook after global placement: scan chains, the revision cells, spares
set engine_flow [file dirname [info script]]
source $engine_flow/../common/scan_stitch.tcl

# Revision cells
# The tie pair of each REVISION bit stands in one block beside the APB
# block, bit 0 at the south-west corner, four pairs to a row, so that a new
# code is drawn in one small place.
namespace eval revision_cells {
  set block [ord::get_db_block]
  set pairs {}
  set apb_x 0
  set apb_y 0
  set apb_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_apb\.u_regs\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} $name -> bit kind]} {
      set cell($bit,$kind) $inst
      $inst setDoNotTouch 1
    } elseif {[string match u_apb.* $name]} {
      lassign [$inst getLocation] x y
      set apb_x [expr {$apb_x + $x}]
      set apb_y [expr {$apb_y + $y}]
      incr apb_count
    }
  }
  if {[array size cell] != 64 || $apb_count == 0} {
    error "revision_cells: [array size cell] of 64 tie cells, $apb_count APB cells"
  }

  set row [lindex [$block getRows] 0]
  set row_height [[$row getBBox] dy]
  set site_width [[$row getSite] getWidth]
  set pair_width [expr {[[$cell(0,high) getMaster] getWidth] + [[$cell(0,low) getMaster] getWidth] + 2 * $site_width}]
  set left [expr {$apb_x / $apb_count - 2 * $pair_width}]
  set left [expr {$left - $left % $site_width}]
  set bottom [expr {$apb_y / $apb_count - 4 * $row_height}]
  for {set bit 0} {$bit < 32} {incr bit} {
    set x [expr {$left + ($bit % 4) * $pair_width}]
    set y [expr {$bottom + ($bit / 4) * $row_height}]
    foreach kind {high low} {
      $cell($bit,$kind) setLocation $x $y
      $cell($bit,$kind) setPlacementStatus PLACED
      set x [expr {$x + [[$cell($bit,$kind) getMaster] getWidth]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "revision_cells: 64 tie cells at (%.2f, %.2f) um beside the APB block" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
}

source $engine_flow/spare_cells.tcl
