# Timing of one mode at one corner on a saved stage behind the tree.
# EXTRA_LIBS names the macros' Liberty of that corner. PARASITICS is
# placement, global_routing or a SPEF file. LEAST_SETUP, in ps, fails the
# run where setup is worse.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set speed [dict get {slow SS typical TT fast FF} $corner]

# The kit ships a second, newer SIMPLE library at the fast corner; the flow
# repairs with the first, so each library is named by its date.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${speed}_nldm_${date}.lib*] {
      read_liberty $library
    }
  }
}
foreach library [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) $::env(MODE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics before the constraints, whose port budgets follow the tree
if {$::env(PARASITICS) in {placement global_routing}} {
  estimate_parasitics -$::env(PARASITICS)
} else {
  read_spef $::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts "Mode $::env(MODE), $corner corner, parasitics [file tail $::env(PARASITICS)]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay min -group_path_count 10 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

if {[info exists ::env(LEAST_SETUP)]} {
  set setup [sta::worst_slack_cmd max]
  set least [sta::time_ui_sta $::env(LEAST_SETUP)]
  if {$setup < $least} {
    puts "corner_timing: setup [sta::format_time $setup 1] ps, below $::env(LEAST_SETUP) ps"
    exit 1
  }
}
