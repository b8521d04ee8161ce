# Netlist of a database without its physical cells. REMOVE_PORTS names ports
# that this copy leaves out, with whatever drives only them.
read_db $::env(DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(REMOVE_PORTS)]} {
  foreach pattern $::env(REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
      }
    }
  }
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
