# Flat timing of the top with its hardened blocks, in one mode at the slow
# and fast corners. NETLISTS are the routed netlists of the top (TOP) and of
# its blocks, SPEF the top's parasitics, and BLOCK_SPEFS pairs of a block's
# cell name and its own parasitics, read for each of its instances. EXTRA_LIBS
# are the memories' Liberty, EXTRA_SDC an optional fragment read after SDC.
# Setup or hold under 0 ps fails the run.
set platform $::env(FLOW_HOME)/platforms/asap7

define_corners slow fast
foreach {corner speed} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${speed}_nldm_2*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  foreach library $::env(EXTRA_LIBS) {
    read_liberty -corner $corner $library
  }
}

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Parasitics of the top, then of each block instance at its own path
read_spef $::env(SPEF)
foreach {cell spef} $::env(BLOCK_SPEFS) {
  set instances [get_cells -hierarchical -filter "ref_name == $cell"]
  if {![llength $instances]} {
    error "flat_timing: no instance of $cell"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
  puts "Flat timing: [llength $instances] instances of $cell"
}
puts "Flat timing: [llength [get_cells -hierarchical *]] cells"

set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

set failed {}
foreach corner {slow fast} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts [format "Flat timing: mode %s, %s corner: setup %.1f ps, hold %.1f ps" $::env(MODE) $corner $setup $hold]
  report_checks -corner $corner -path_delay max -digits 1
  report_checks -corner $corner -path_delay min -digits 1
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack < 0} {
      lappend failed "$check at the $corner corner"
    }
  }
}
if {[llength $failed]} {
  puts "flat_timing: mode $::env(MODE) fails [join $failed {, }]"
  exit 1
}
