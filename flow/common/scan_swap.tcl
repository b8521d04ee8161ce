# Scan flop swap: every DFFHQN becomes the SDFH of its drive and Vt, with SE on
# scan_en. SI stays open until the chains are stitched after global placement.
# The database swaps masters only between cells of the same pins, so each flop
# is made anew under its own name.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
puts "Scan swap: $swapped flops"

# A flop left without a scan twin would break a chain
if {[llength $plain]} {
  error "scan_swap: no scan flop for [join $plain {, }]"
}
