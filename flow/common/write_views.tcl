# Abstract and timing view of a placed block at one corner. One corner a
# session, so that each view keeps its own clock to output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER_NAME)
set speed [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${speed}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(BLOCK)_$corner $::env(LIB)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
