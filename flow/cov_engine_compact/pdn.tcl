# Supplies of the compact top: the grade's mesh with M7 under every M9 strap,
# and the M8 pairs set on the compact lane row's middle
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 pairs repeat every mesh pitch from one centred on the lanes' middle,
# where the drop analysis draws each lane's current. The lane row stands
# lower in the shorter core, so the offset is taken from the placed lanes. A
# pair's centre lies 1.6 um above its offset. The first pair goes as low as
# the M6 pairs half a pitch below it allow: a whole pitch higher, as the
# 64-bit-memory top has it, the lowest 18 um of the south band had no M6 or
# M8, and the input stage there dropped 1.82% on VDD at sign-off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(ENGINE_MESH_PITCH)
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cov_lane"} {
    set box [$inst getBBox]
    lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set middles [lsort -real -unique $middles]
if {[llength $middles] != 1} {
  error "pdn: lane middles at [join $middles {, }] um are not in one row"
}
set mesh_offset [expr {fmod([lindex $middles 0] - 1.6 - $core_bottom, $pitch)}]
if {$mesh_offset < $pitch / 2} {
  set mesh_offset [expr {$mesh_offset + $pitch}]
}

# Standard cells and mesh
# Rails on M1 and M2 join vertical M5 straps, and the M9 straps are the
# supply pins. M5 reaches M8 through narrow M6 and M7 straps, because a
# stacked via from M5 to M8 leaves an M6 pad as tall as the M8 strap (over
# M6's 640 nm width limit) and an M7 pad that doesn't enclose its V7 cuts.
# M6 pairs lie halfway between the M8 pairs, so that none runs along the
# lanes' south edge. M7 lies under every M9 strap, as in the grade: at every
# other one, as in the release, the grade's first top dropped 2.1% at cells
# 17 um from the nearest M7 strap, and the compact top draws its current from
# a core 28% smaller outside the macros.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 2.912 -pitch $pitch -offset [expr {$mesh_offset - $pitch / 2}]
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 2.656 -pitch $pitch -offset 2.0
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.6 -pitch $pitch -offset $mesh_offset
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
# The stock via arrays above M5 break the cut spacing, so the cuts are spread.
add_pdn_connect -grid engine -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114
puts [format "pdn: M8 pairs every %.1f um from offset %.3f um, lane middle at %.3f um" $pitch $mesh_offset [lindex $middles 0]]

# Lanes: M6 pairs across their M5 supply straps every 6 um, joined to the M8
# mesh by M7 pairs over every other pair of M5 straps. One M6 pair lies on the
# lane's middle (65.88 um up), where the drop analysis draws the lane's
# current, and the lowest stays 5.5 um above the signal pins along the lane's
# south edge. post_pdn.tcl cuts the M7 straps back from that edge.
define_pdn_grid -macro -cells cov_lane -name lanes -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 6.0 -offset 5.688
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 0.52
add_pdn_connect -grid lanes -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# Memories: M5 straps across their M4 pins, then M6 and M7 up to the mesh
define_pdn_grid -macro -cells fakeram_256x128 -name memories -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch 0.078

# Banks: as the memories, with M7 nearly twice as dense, because a bank draws
# about as much as a memory of twice its width
define_pdn_grid -macro -cells fakeregfile_128x64 -name banks -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.956 -pitch 3.0 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch 0.078
