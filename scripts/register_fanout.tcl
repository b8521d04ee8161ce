# Logical loads of every register, counted through buffers and inverters.
# LIMIT is the most loads that a register may drive.
source [file join [file dirname [info script]] read_design.tcl]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 24}]

array set repeater {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set repeater([get_name $cell]) 1
  }
}

# Cell inputs and output ports behind a net; a scan input is a load like any other
proc loads {net} {
  set count [llength [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![info exists ::repeater([[$inst getMaster] getName])]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        incr count [loads [$output getNet]]
      }
    }
  }
  return $count
}

set fanouts {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set total 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      incr total [loads [$iterm getNet]]
    }
  }
  lappend fanouts [list $total [$inst getName]]
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]

puts "register_fanout: [llength $fanouts] registers, most loaded:"
foreach item [lrange $fanouts 0 4] {
  puts [format "  %4d %s" {*}$item]
}
set over 0
foreach item $fanouts {
  if {[lindex $item 0] > $limit} {
    incr over
  }
}
if {$over} {
  puts "register_fanout: $over registers over $limit loads"
  exit 1
}
puts "register_fanout: largest fanout [lindex $fanouts 0 0], limit $limit"
