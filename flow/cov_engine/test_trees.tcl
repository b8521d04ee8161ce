# Engine hook after global routing: the buffer trees of scan_en and
# test_mode. Both are constant in either mode, so the flow's repairs, which
# time the functional mode, leave the slew of these trees alone, and the
# extraction found BUFx2 with 30 loads there at 350 ps, over the limit of
# 320 ps. Each buffer of the trees with many loads is taken to BUFx6f of its
# own threshold voltage, then placed and routed again.
set block [ord::get_db_block]
set least_loads 12

set nets {}
foreach port {scan_en test_mode} {
  lappend nets [[$block findBTerm $port] getNet]
}
set resized 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF\w*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[llength [$output getITerms]] > $least_loads} {
      $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
      incr resized
    }
    lappend nets $output
  }
}
puts "Test trees: $resized buffers taken to BUFx6f"

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
