# Hold repair of the compact top, after the tree and on the global routes.
# It may take the kit's hold delay cells (HB1xp67 to HB4xp67), which the
# flow's list of barred cells keeps from every other repair: HB4xp67 gives
# 1.8 times the delay of a BUFx2 for its area, and the stream inputs
# alone took about 2,700 BUFx2 and BUFx4 for hold. The port buffers and the
# port nets stay as they are, so that every input keeps a BUF at its pin and
# the delay cells go behind it.
#
# The inputs timed against clk are repaired against a minimum delay 25 ps
# below the constraints' 0. Flat timing across the hierarchy counts them from
# the register nearest the mean of the lanes' registers too, which arrives
# 19 ps before the top's own reference register at FF, and the global routes'
# estimate read a scan input's path 14 ps slower than its extraction. Without
# the margin flat timing missed hold by up to 15.1 ps at those inputs.
proc compact_hold_repair {} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set port_buffers [get_cells -filter "ref_name =~ BUF*" {input* port_buffer_*}]
  set port_nets [get_nets -of_objects [get_pins -of_objects $port_buffers -filter "direction == input"]]
  set clock_inputs [get_ports {tri_data[*] tri_valid cov_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
  set reference [at_mean_arrival clk]
  set_input_delay {*}$reference -min -25.0 $clock_inputs
  set_dont_touch $port_buffers
  set_dont_touch $port_nets
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
  unset_dont_touch $port_nets
  unset_dont_touch $port_buffers
  set_input_delay {*}$reference -min 0.0 $clock_inputs
}
