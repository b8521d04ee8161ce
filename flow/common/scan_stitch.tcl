# Scan stitching by location, after the first global placement. SCAN_CHAINS
# lists a clock port, a scan input and a scan output for each chain. The flops
# of one clock are split west to east into its chains, and each chain runs
# away from the edge of the scan pins (SCAN_PORT_EDGE, south unless set) up
# its western half and back down its eastern half, so that it starts and ends
# near them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.7 * $dbu)}]
set from_north [expr {[info exists ::env(SCAN_PORT_EDGE)] && $::env(SCAN_PORT_EDGE) eq "north"}]

# A chain must not end on a synchronizer's first stage, whose output may feed
# its second stage and nothing else. SCAN_SYNCHRONIZER_FIRST names those
# flops, and each is followed in its chain by the other flop of its own
# synchronizer.
set synchronizer_first [expr {[info exists ::env(SCAN_SYNCHRONIZER_FIRST)] ? $::env(SCAN_SYNCHRONIZER_FIRST) : ""}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Snake through bands of rows, west to east in even bands
proc snake {flops band {downward 0}} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set order [expr {$downward ? "-decreasing" : "-increasing"}]
  set sorted [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]]
  lmap item $sorted { lindex $item 2 }
}

# Flops by clock
array set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "scan_stitch: no clock port behind [$inst getName]"
  }
  lappend by_clock($port) $inst
}

# Chains of each clock
array set chains {}
foreach {clock scan_in scan_out} $::env(SCAN_CHAINS) {
  lappend chains($clock) [list $scan_in $scan_out]
}
foreach clock [array names by_clock] {
  if {![info exists chains($clock)]} {
    error "scan_stitch: [llength $by_clock($clock)] flops on $clock and no chain for them"
  }
}

foreach clock [lsort [array names chains]] {
  if {![info exists by_clock($clock)]} {
    error "scan_stitch: chains on $clock, which clocks no flop"
  }
  set flops [lmap item [lsort -integer -index 0 [lmap flop $by_clock($clock) {
    list [lindex [$flop getLocation] 0] $flop
  }]] { lindex $item 1 }]

  # Second stages leave the order and return behind their first stages
  set seconds [dict create]
  if {$synchronizer_first ne ""} {
    foreach flop $flops {
      set name [$flop getName]
      if {![string match $synchronizer_first $name]} {
        continue
      }
      set prefix [string range $name 0 [string last . $name]]
      set others [lmap other $flops {
        expr {$other ne $flop && [string first $prefix [$other getName]] == 0 ? $other : [continue]}
      }]
      if {[llength $others] != 1} {
        error "scan_stitch: $name has [llength $others] other flops in its synchronizer"
      }
      dict set seconds $flop [lindex $others 0]
    }
    set second_flops [dict values $seconds]
    set flops [lmap flop $flops { expr {$flop in $second_flops ? [continue] : $flop} }]
  }
  set count [llength $chains($clock)]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $chains($clock) $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set path [concat [snake [lrange $members 0 [expr {$middle - 1}]] $band $from_north] \
                     [snake [lrange $members $middle end] $band [expr {!$from_north}]]]
    set path [concat {*}[lmap flop $path {
      expr {[dict exists $seconds $flop] ? [list $flop [dict get $seconds $flop]] : [list $flop]}
    }]]

    # SI of each flop from the one before, the first from the scan input
    set previous [port_net $block $scan_in]
    foreach flop $path {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
    }

    # The scan output leaves its tie cell for the last flop
    set bterm [$block findBTerm $scan_out]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set ties [lmap iterm [$old getITerms] { $iterm getInst }]
      if {[llength [lsearch -all -inline -not -glob [lmap inst $ties { [$inst getMaster] getName }] TIE*]] == 0} {
        foreach inst $ties {
          odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
      }
    }
    puts "Scan chain $scan_in to $scan_out: [llength $path] flops on $clock"
  }
}
