# Clock gates of the grade's lane and top, swapped before the tree is built

# Tree wires
source [file join [file dirname [info script]] .. common clock_wires.tcl]

# Gate swap
# The RTL instantiates ICGx1_ASAP7_75t_R, whose weak output needs a buffer
# level of its own behind each gate. CLOCK_GATE_CELL drives the gate's leaves
# directly in most branches. Both cells have one function, so the netlist
# stays equal to the RTL, and no repair resizes a gate (ICG* is dont_use).
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] $::env(CLOCK_GATE_CELL)
    incr swapped
  }
}
puts "Clock gates: $swapped swapped to $::env(CLOCK_GATE_CELL)"
