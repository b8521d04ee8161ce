# gatesyn script: gatesyn tools/synth.tcl TOP NETLIST SDC STAGES SOURCES..
lassign $argv top netlist sdc stages
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Slow corner, RVT and LVT
# RVT comes first, so the library units and the tie cells are RVT. SLVT is
# kept out because at most 32% of the cells may be SLVT; it is added only if
# the lane cannot meet its clock without it.
set libraries {}
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  lappend libraries {*}$::env(SYNTH_EXTRA_LIBS)
}

# Cells kept out
# DFFHQx4 and DFFLQx4 have Q and no scan twin. Every other flop has QN and is
# swapped for SDFH after the floorplan, so the scan cells themselves and the
# platform's narrow congestion-prone cells are barred here as in layout.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}
read_liberty -dont_use $dont_use {*}$libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {[info exists ::env(SYNTH_EXTRA_LEFS)]} {
  read_lef {*}$::env(SYNTH_EXTRA_LEFS)
}

# Registers as written
# Constant, equal and complementary registers stay, so that sign-off can pair
# every register with the RTL by name and value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

set read_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Layout margin
# Synthesis times with 5% of extra late derate, which leaves room for what
# placement and the tree cost.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $stages

report_results
report_cell_usage
report_checks -path_count 5
write_netlist $netlist
