# Engine hook after global routing: the buffer trees of scan_en and
# test_mode, and the port buffers. Both are constant in either mode, so the flow's repairs, which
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

# Inputs behind a buffer again. Setup repair at global route can take out a
# port's buffer and hang its loads on the port (pwdata[27] once). Such a
# port gets a new buffer beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk pclk}} {
    continue
  }
  set logic [lmap iterm [$net getITerms] {
    expr {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
  }]
  if {![llength $logic]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$moved]
  set buffered [odb::dbNet_create $block port_buffered_$moved]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 270)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  incr moved
}
global_connect
puts "Port buffers: $moved inputs given a buffer again"

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
