# The clock tree's buffers are taken out of the loaded copy, and each one's
# loads joined to the net that fed it, as in a placed level
set removed 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      set below [$output getNet]
      foreach load [$below getITerms] {
        if {$load ne $output} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $below
      incr removed
      lappend nets $net
    } elseif {[string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "case: $removed clock buffers removed"
