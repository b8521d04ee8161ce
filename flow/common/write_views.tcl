# Abstract and timing view of a block at one corner. One corner a session, so
# that each view keeps its own clock to output. SPEF gives the parasitics of a
# routed block, whose clocks then arrive through its tree.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set speed [dict get {slow SS typical TT fast FF} $corner]

# The kit ships a second, newer SIMPLE library at the fast corner; the flow
# repairs with the first, so each library is named by its date.
foreach vt {RVT LVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${speed}_nldm_${date}.lib*] {
      read_liberty $library
    }
  }
}
# Macros and hardened blocks at this corner
foreach library [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) func
source $platform/setRC.tcl

# Parasitics before the constraints, whose port budgets follow the tree
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(BLOCK)_$corner $::env(LIB)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
