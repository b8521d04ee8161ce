# Every memory's clock pin is moved onto the clock tree's root net, on the
# loaded copy only, so the memories are clocked hundreds of ps early

# Root net: the output of the first buffer on the clk port's net
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm Y] getNet]
    break
  }
}
if {$root eq ""} {
  error "clock_at_root: no buffer on the clk port's net"
}

set moved 0
foreach cell [get_cells -hierarchical *.u_macro*] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $root
      incr moved
    }
  }
}
puts "case: $moved memory clock pins moved onto [$root getName]"
