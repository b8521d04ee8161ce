# Engine supplies
# Rails on M1 and M2 joined to vertical M5 straps, and the mesh on M8 and M9,
# whose M9 straps are the supply pins. The lanes' M5 straps and the memories'
# M4 pins reach the mesh through macro grids.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
# The stock via arrays above M6 break the cut spacing, so the cuts are spread.
add_pdn_connect -grid engine -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M5 supply straps join the M8 mesh
define_pdn_grid -macro -cells cov_lane -name lanes -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078

# Memories: M5 straps across their M4 pins, joined to the M8 mesh
define_pdn_grid -macro -cells {fakeram_256x128 fakeregfile_128x64} -name memories -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078
