# Placed timing of one mode at the slow corner, with wires estimated from placement
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach library [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "Mode $::env(MODE), slow corner, placed"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
