# Scan chains reordered by clock net once the tree is built, as in the grade,
# with the end of each chain found as below
#
# The chains were stitched by location before the tree existed, so most scan
# hops ran between registers on different branches, often one behind a clock
# gate and one not, and shift-mode hold repair padded 11,119 scan inputs with
# buffers, which also switch with the functional data. Each chain keeps its
# own registers, scan ports and ends. Within it the registers are grouped by
# the net that clocks them, the groups follow one another in the order of
# their first register on the old chain, and each group keeps its old order.
# A hop then leaves its clock net only once per group.
set block [ord::get_db_block]

# Scan flop on the path from a net, through buffers that repair put in
proc scan_order_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[$load getMTerm] getName] eq "SI"} {
          return [$load getInst]
        }
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
          set output [[$load getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# The net of a chain's last QN, found back from the scan output through its
# buffers, and the pin that takes the chain's new last QN: the scan output
# itself, or the input of the buffers in front of it up to the first net with
# other loads. The grade's copy of this step took the last buffer's input
# even where the last register's QN shared that buffer with its functional
# loads, and so moved those loads to the new last register: on the compact
# top that swapped prdata[29] and four merge registers' inputs for other
# registers', which sign-off's equivalence check found.
proc scan_order_end {bterm} {
  set net [$bterm getNet]
  set pin $bterm
  set end_pin ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$end_pin eq "" && $loads > 1} {
      set end_pin $pin
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $net [expr {$end_pin eq "" ? $pin : $end_pin}]]
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  error "scan_order: no end of the buffers in front of [$bterm getName]"
}

set reordered 0
set hops_before 0
set hops_after 0
foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
  # Old order, from the scan input along SI and QN
  set start_net [[$block findBTerm $scan_in] getNet]
  lassign [scan_order_end [$block findBTerm $scan_out]] end_net end_pin
  set order {}
  set inst [scan_order_next $start_net]
  while {$inst ne ""} {
    lappend order $inst
    if {[llength $order] > 100000} {
      error "scan_order: chain $scan_in does not end"
    }
    if {[[$inst findITerm QN] getNet] eq $end_net} {
      break
    }
    set inst [scan_order_next [[$inst findITerm QN] getNet]]
  }
  if {[llength $order] == 0 || [[[lindex $order end] findITerm QN] getNet] ne $end_net} {
    error "scan_order: chain $scan_in to $scan_out is not one path of scan flops"
  }

  # A synchronizer's second stage stays behind its first
  set units {}
  set skip {}
  foreach inst $order {
    if {$inst in $skip} {
      continue
    }
    set name [$inst getName]
    set unit [list $inst]
    if {[info exists ::env(SCAN_SYNCHRONIZER_FIRST)] && [string match $::env(SCAN_SYNCHRONIZER_FIRST) $name]} {
      set next [scan_order_next [[$inst findITerm QN] getNet]]
      lappend unit $next
      lappend skip $next
    }
    lappend units $unit
  }

  # Groups by the clock net of each unit's first register
  set groups [dict create]
  set previous ""
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    dict lappend groups $leaf $unit
  }
  set new {}
  dict for {leaf members} $groups {
    incr hops_after
    foreach unit $members {
      lappend new {*}$unit
    }
  }
  incr hops_after -1

  # Reconnect SI from the scan input, and the scan output from the last QN
  set previous_net [[$block findBTerm $scan_in] getNet]
  set first [scan_order_next $previous_net]
  set previous_net [[$first findITerm SI] getNet]
  foreach inst $new {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  $end_pin disconnect
  $end_pin connect $previous_net
  incr reordered [llength $new]
}
puts "Scan order: $reordered registers regrouped by clock net, $hops_before hops between clock nets before, $hops_after after"
