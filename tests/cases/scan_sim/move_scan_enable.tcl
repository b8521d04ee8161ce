# Copy of a netlist whose first scan flop takes SE from another net: tclsh move_scan_enable.tcl IN OUT NET
lassign $argv input output net
set file [open $input]
set text [read $file]
close $file

if {![regexp -indices {\mSDFH\w+\s+(\S+)[^;]*?\.SE\(([^()]+)\)} $text match flop old]} {
  error "move_scan_enable: no scan flop in $input"
}
puts "move_scan_enable: SE of [string range $text {*}$flop] moved from [string range $text {*}$old] to $net"
set text [string replace $text {*}$old $net]

set file [open $output w]
puts -nonewline $file $text
close $file
