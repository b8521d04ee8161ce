# The first flop loses its VDD pin, on the loaded copy only
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "case: [$inst getName]/VDD disconnected"
    break
  }
}
