# The SE pin of every clock gate is taken off its net, on the loaded copy only
set disconnected 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {[string match ICG* [[$inst getMaster] getName]] && [$enable getNet] ne "NULL"} {
    $enable disconnect
    incr disconnected
  }
}
puts "case: SE of $disconnected clock gates disconnected"
