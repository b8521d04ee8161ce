# Macro placement of the compact top: the release's lane row and slices in a shorter and narrower core
set block [ord::get_db_block]
set site_width 0.054

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Instances of a master, keyed by the index that the pattern takes from the name
proc macros_of {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> key]} {
      error "macros: [$inst getName] does not match $pattern"
    }
    dict set found $key $inst
  }
  return $found
}

proc snap {value grid {mode round}} {
  set steps [expr {double($value) / $grid}]
  switch $mode {
    floor { set steps [expr {floor($steps + 1e-6)}] }
    ceil { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  expr {$steps * $grid}
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set lanes [macros_of cov_lane {g_slice\\?\[(\d+)\\?\]\.u_lane}]
set srams [macros_of fakeram_256x128 {u_bin_([ab]\d)\.u_macro}]
set banks [macros_of fakeregfile_128x64 {g_slice\\?\[(\d+)\\?\]\.u_bank}]
if {[dict size $lanes] != 8 || [dict size $srams] != 8 || [dict size $banks] != 8} {
  error "macros: [dict size $lanes] lanes, [dict size $srams] SRAMs and [dict size $banks] banks, not 8 each"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_master [[dict get $srams a0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Lane row, centred under the core's top edge
# The lanes' pins and the memories' pins have router access only in the
# phases of the release's layout: the row at 0 um in the 0.432 um period of
# sites and M5 tracks, and the lanes' pin edge at 0.156 um in the 0.192 um
# period of the M4 and M6 tracks. Each lane keeps the first phase only if the
# lane pitch is a whole number of periods, which the channel must give, and
# the row is lowered from the core's top edge to the second.
set channel $::env(ENGINE_CHANNEL)
set column_period 0.432
set track_period 0.192
set pin_phase 0.156
set lane_pitch [expr {$lane_width + $channel}]
if {abs($lane_pitch / $column_period - round($lane_pitch / $column_period)) > 1e-6} {
  error "macros: a lane pitch of [format %.3f $lane_pitch] um is no whole number of $column_period um periods"
}
set row_width [expr {8 * $lane_width + 7 * $channel}]
if {$row_width > $core_width} {
  error "macros: the lane row needs [format %.3f $row_width] um, the core is [format %.3f $core_width] um wide"
}
set row_left [snap [expr {$core_left + ($core_width - $row_width) / 2}] $column_period floor]
set lane_y [expr {[snap [expr {$core_top - $lane_height - $pin_phase}] $track_period floor] + $pin_phase}]
for {set lane 0} {$lane < 8} {incr lane} {
  set x($lane) [expr {$row_left + $lane * $lane_pitch}]
  place [dict get $lanes $lane] $x($lane) $lane_y R0
}

# Channels, the ends of the row and the strip above it stay free of cells
set lane_right [expr {$x(7) + $lane_width}]
create_blockage -region [list $core_left [expr {$lane_y + $lane_height}] $core_right $core_top]
create_blockage -region [list $core_left $lane_y $x(0) $core_top]
for {set lane 0} {$lane < 7} {incr lane} {
  create_blockage -region [list [expr {$x($lane) + $lane_width}] $lane_y $x([expr {$lane + 1}]) $core_top]
}
create_blockage -region [list $lane_right $lane_y $core_right $core_top]

# Slices under the lane pairs, as released. The band between the lanes and
# the SRAMs holds the dispatch and merge registers at the lanes' pins. The
# memories' M4 pins lie on the track pitch (48 nm) from their origin, so
# their rows are snapped to 2.16 um, which is both a whole number of tracks
# and of rows.
set mux $::env(ENGINE_MUX_WIDTH)
set memory_grid 2.16
set sram_y [snap [expr {$lane_y - $::env(ENGINE_LANE_GAP) - $sram_height}] $memory_grid floor]
set bank_y [snap [expr {$sram_y + $sram_height - $bank_height}] $memory_grid floor]

# Each memory also keeps its released phase in the 0.432 um period of sites
# and M3 and M5 tracks: SRAM A at 0 um, SRAM B at 0.054 um, the west bank at
# 0.216 um and the east bank at 0 um. The release's rules with a narrower
# channel put the banks 0.162 um off those phases, and the first route left
# 2,400 M4 spacing faults and shorts at every bank's pins.
proc snap_phase {value phase mode} {
  expr {$phase + [snap [expr {$value - $phase}] 0.432 $mode]}
}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [expr {2 * $pair}]
  set east [expr {$west + 1}]
  set centre [expr {$x($west) + $lane_width + $channel / 2}]
  set sram_a_x [snap_phase [expr {$centre - $mux / 2 - $sram_width}] 0.0 round]
  set sram_b_x [snap_phase [expr {$sram_a_x + $sram_width + $mux}] 0.054 round]

  # SRAM pins are on the macro's west edge: A is mirrored to face B
  place [dict get $srams a$pair] $sram_a_x $sram_y MY
  place [dict get $srams b$pair] $sram_b_x $sram_y R0

  # Banks outside the SRAMs, pins toward their own lane's half. At least a
  # site is left between them, because their obstructions on M1 to M3 may not
  # abut.
  place [dict get $banks $west] [snap_phase [expr {$sram_a_x - $bank_width - $site_width}] 0.216 floor] $bank_y R0
  place [dict get $banks $east] [snap_phase [expr {$sram_b_x + $sram_width + $site_width}] 0.0 ceil] $bank_y MY
}

puts [format "Engine macros: lanes from x %.3f to %.3f at y %.3f, channels %.3f um, SRAMs at y %.3f, banks at y %.3f" \
  $row_left $lane_right $lane_y $channel $sram_y $bank_y]
