# Copy of a netlist with the scan inputs of its first two flops swapped: tclsh swap_scan_inputs.tcl IN OUT
lassign $argv input output
set file [open $input]
set text [read $file]
close $file

set pins [regexp -all -indices -inline {\.SI\(([^()]+)\)} $text]
if {[llength $pins] < 4} {
  error "swap_scan_inputs: fewer than two scan inputs in $input"
}
lassign $pins first_pin first_net second_pin second_net
set first [string range $text {*}$first_net]
set second [string range $text {*}$second_net]
puts "swap_scan_inputs: SI nets $first and $second swapped"

# the later one first, so that the earlier indices hold
set text [string replace $text {*}$second_net $first]
set text [string replace $text {*}$first_net $second]

set file [open $output w]
puts -nonewline $file $text
close $file
