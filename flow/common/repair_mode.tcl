# Constraints of one mode for the placement and its repairs, where REPAIR_MODE
# names it. Read without a mode, the constraints leave scan_en and test_mode
# free at the core clock, which times test paths that no mode has.
if {[info exists ::env(REPAIR_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(REPAIR_MODE)
  read_sdc $::env(LEVEL_SDC)
  unset ::env(SIGNOFF_MODE)
}
