# Macro placement from the data flow. The lanes stand in two rows of four at
# the east, column k holding lane 2k in the north row and lane 2k+1 in the
# south row, column 0 at the west. The north row keeps the release's
# orientation with its pins on its south edge, and the south row is mirrored
# (FS) with its pins on its north edge, so both face the band between them.
# The eight batch SRAMs stand in one row along the band's middle, pair k in
# column k between its two lanes, A and B facing each other across the write
# and read mux. Each lane's bank stands between the SRAM row and its own
# lane, over or under SRAM A, with its pins toward the column's middle. The
# west strip is left to the input, binner, bin manager and drain logic.
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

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
set core_bottom [microns [$core yMin]]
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

# Columns flush with the core's east edge. Their start is snapped to two
# sites from the core's west edge, as the release's lane row is, because every
# macro is placed from it and a bank one site off that phase leaves its pins
# without clean access.
set channel $::env(ENGINE_CHANNEL)
set column_pitch [expr {$lane_width + $channel}]
set rows_width [expr {4 * $lane_width + 3 * $channel}]
if {$rows_width > $core_width} {
  error "macros: the lane rows need [format %.3f $rows_width] um, the core is [format %.3f $core_width] um wide"
}
set columns_left [expr {$core_left + [snap [expr {$core_width - $rows_width}] [expr {2 * $site_width}] floor]}]
for {set column 0} {$column < 4} {incr column} {
  set x($column) [expr {$columns_left + $column * $column_pitch}]
}

# Rows
# The lanes' M5 pins sit inside the lane's M4 and M5 obstruction, so the
# router reaches them by V5 from an M6 track that crosses the pin, 52 nm in
# from the pin edge. The north row's pin edge keeps the release's phase of
# 0.156 um in the 0.192 um period that the M4 and M6 tracks share, as high as
# the core allows. The south row stands a whole number of mesh pitches lower,
# so that the middles of both rows sit on the M8 pairs, and then moves by at
# most half an M6 pitch to put an M6 track 52 nm inside its mirrored pin
# edge. With the mesh pitch alone that track fell 44 nm inside, and no pin of
# the mirrored lanes had an access point.
set track_period 0.192
set pin_phase 0.156
set m6_pitch 0.064
set m6_offset 0.016
set mesh_pitch $::env(ENGINE_MESH_PITCH)
set north_y [expr {[snap [expr {$core_top - $lane_height - $pin_phase}] $track_period floor] + $pin_phase}]
set pitches [expr {int(floor(($north_y - $core_bottom) / $mesh_pitch + 1e-6))}]
set south_y [expr {$north_y - $pitches * $mesh_pitch}]
proc modulo {value period} {
  expr {$value - $period * floor($value / $period)}
}
set inside [modulo [expr {$m6_offset - $north_y}] $m6_pitch]
set shift [modulo [expr {$m6_offset + $inside - $south_y - $lane_height}] $m6_pitch]
if {$shift > $m6_pitch / 2} {
  set shift [expr {$shift - $m6_pitch}]
}
set south_y [expr {round(($south_y + $shift) * 1000) / 1000.0}]
for {set column 0} {$column < 4} {incr column} {
  place [dict get $lanes [expr {2 * $column}]] $x($column) $north_y R0
  place [dict get $lanes [expr {2 * $column + 1}]] $x($column) $south_y MX
}

# Channels between the lanes of each row stay free of cells
set columns_right [expr {$x(3) + $lane_width}]
foreach y [list $north_y $south_y] {
  for {set column 0} {$column < 3} {incr column} {
    create_blockage -region [list [expr {$x($column) + $lane_width}] $y $x([expr {$column + 1}]) [expr {$y + $lane_height}]]
  }
}

# The strip under the south row, less than a mesh pitch high, takes no cells:
# its rows go, so that it gets no taps either
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= round($south_y * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}

# SRAM row along the band's middle. The memories' M4 pins lie on the track
# pitch (48 nm) from their origin, so their rows are snapped to 2.16 um,
# which is both a whole number of tracks and of rows. Off the tracks the
# router finds no access to them.
set memory_grid 2.16
set mux $::env(ENGINE_MUX_WIDTH)
set band_bottom [expr {$south_y + $lane_height}]
set band_top $north_y
set sram_y [snap [expr {($band_bottom + $band_top - $sram_height) / 2}] $memory_grid]
set bank_period 0.432
set bank_phase 0.324
set bank_north_y [snap [expr {$sram_y + $sram_height + $memory_grid}] $memory_grid ceil]
set bank_south_y [snap [expr {$sram_y - $memory_grid - $bank_height}] $memory_grid floor]
for {set pair 0} {$pair < 4} {incr pair} {
  # A pair is 5.8 um wider than a lane, so it ends flush with its lanes' east
  # edge and reaches into the channel or the west strip
  set sram_b_x [snap [expr {$x($pair) + $lane_width - $sram_width}] $site_width floor]
  set sram_a_x [snap [expr {$sram_b_x - $mux - $sram_width}] $site_width]

  # SRAM pins are on the macro's west edge: A is mirrored to face B
  place [dict get $srams a$pair] $sram_a_x $sram_y MY
  place [dict get $srams b$pair] $sram_b_x $sram_y R0

  # Banks over and under SRAM A, mirrored so that their pins face east. A
  # bank's M4 pins on its east edge have clean access only where the edge
  # lies 32 nm east of an M5 track, which puts the bank's origin at 0.324 um
  # in the 0.432 um period of sites and M5 tracks. The column pitch is an odd
  # number of half M5 pitches, and banks placed at SRAM A alone left 1,885
  # spacing faults on M4 at the pins of every other column's banks.
  set bank_x [expr {[snap [expr {$sram_a_x - $bank_phase}] $bank_period floor] + $bank_phase}]
  place [dict get $banks [expr {2 * $pair}]] $bank_x $bank_north_y MY
  place [dict get $banks [expr {2 * $pair + 1}]] $bank_x $bank_south_y MY
}

puts [format "Engine macros: columns from x %.3f to %.3f, channels %.3f um, north row at y %.3f, south row at y %.3f (%d mesh pitches), band %.3f um, SRAMs at y %.3f, banks at y %.3f and %.3f, %d rows removed under the south row" \
  $columns_left $columns_right $channel $north_y $south_y $pitches [expr {$band_top - $band_bottom}] \
  $sram_y $bank_north_y $bank_south_y $removed]
