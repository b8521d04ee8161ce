# Copy of a netlist with its first AND2 turned into an OR2: tclsh swap_gate.tcl IN OUT
lassign $argv input output
set file [open $input]
set text [read $file]
close $file

if {![regexp -indices {\mAND2x2_ASAP7_75t_([RL])\s+(\S+)} $text match vt instance]} {
  error "swap_gate: no AND2x2 in $input"
}
set suffix [string range $text {*}$vt]
puts "swap_gate: [string range $text {*}$instance] becomes OR2x2_ASAP7_75t_$suffix"
set text [string replace $text {*}$match "OR2x2_ASAP7_75t_$suffix [string range $text {*}$instance]"]

set file [open $output w]
puts -nonewline $file $text
close $file
