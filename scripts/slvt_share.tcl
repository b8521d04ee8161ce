# Share of SLVT cells among the standard cells of one level; LIMIT in percent
source [file join [file dirname [info script]] read_design.tcl]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 32.0}]

# Macros, lanes and physical cells (taps, fill, decaps) are not counted
set cells 0
array set by_vt {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr by_vt($vt)
  }
}
set share [expr {$cells ? 100.0 * $by_vt(SL) / $cells : 0.0}]
puts [format "slvt_share: %d cells, %d RVT, %d LVT, %d SLVT (%.1f%%), limit %.1f%%" \
  $cells $by_vt(R) $by_vt(L) $by_vt(SL) $share $limit]
if {$share > $limit} {
  puts "slvt_share: over the limit"
  exit 1
}
