# The top's trial change with the first stitched spare flop's SE back on its group's tie net
source eco/cov_engine_trial.tcl

foreach flop $eco::used {
  if {[string match SDFH* [[$flop getMaster] getName]]} {
    regexp {^spare_\d+_\d+} [$flop getName] group
    set tie [eco::net ${group}_low]
    $tie setDoNotTouch 0
    eco::connect $flop SE $tie
    $tie setDoNotTouch 1
    break
  }
}
