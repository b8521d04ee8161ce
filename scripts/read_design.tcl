# One design from DATABASE, DEF or NETLIST (with TOP), and the slow corner
# libraries of the threshold voltages whose cells it was laid out with
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
}

set cell_libraries [lmap lib [[ord::get_db] getLibs] { $lib getName }]
foreach {vt lef_vt} {RVT R LVT L SLVT SL} {
  if {[lsearch -glob $cell_libraries asap7sc7p5t_28_${lef_vt}_*] < 0} {
    continue
  }
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach library $::env(EXTRA_LIBS) {
    read_liberty $library
  }
}

if {[info exists ::env(DEF)] && ![info exists ::env(DATABASE)]} {
  read_def $::env(DEF)
} elseif {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
set block [ord::get_db_block]
