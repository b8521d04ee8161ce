# Copy of an RTL file without the reset of one register: tclsh drop_reset.tcl IN OUT REGISTER
lassign $argv input output register
set file [open $input]
set text [read $file]
close $file

# The reset branch comes first, so the first constant assignment is the reset
set pattern "\\n\[ \t\]*[string map {. \\.} $register] <= (?:'0|\\d+'\[bdh\]\[0-9a-fA-F_\]+);\[^\\n\]*"
if {![regexp -indices $pattern $text match]} {
  error "drop_reset: no constant assignment to $register in $input"
}
puts "drop_reset: [string trim [string range $text {*}$match]] removed from $input"
set text [string replace $text {*}$match ""]

set file [open $output w]
puts -nonewline $file $text
close $file
