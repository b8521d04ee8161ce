# Bad lane placement: the spare groups of the upper three grid rows removed,
# which leaves the share of spares and the reach of the registers short
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([345])_} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
