# The second flop is moved onto the first, on the loaded copy only
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
  if {[llength $flops] == 2} {
    break
  }
}
lassign $flops first second
$second setLocation {*}[$first getLocation]
puts "case: [$second getName] moved onto [$first getName]"
