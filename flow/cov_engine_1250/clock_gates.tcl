# Clock gates of the grade's top, swapped before the tree is built

source [file join [file dirname [info script]] .. common clock_wires.tcl]

# Gate swap
# Behind each ICGx1 the tree builder puts a BUFx24 of its own ahead of the
# gate's leaf buffers. ICGx4 has the same function, footprint and clock pin
# capacitance and four times the drive, so it drives the leaf buffers itself.
# The netlist stays equal to the RTL, and no repair resizes a gate, since
# ICG* is dont_use.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] $::env(CLOCK_GATE_CELL)
    incr swapped
  }
}
puts "Clock gates: $swapped swapped to $::env(CLOCK_GATE_CELL)"
