# Hold repair of the compact top, after the tree and on the global routes.
# It may take the kit's hold delay cells (HB1xp67 to HB4xp67), which the
# flow's list of barred cells keeps from every other repair: HB4xp67 gives
# 1.8 times the delay of a BUFx2 for its area, and the stream inputs
# alone took about 2,700 BUFx2 and BUFx4 for hold. The port buffers and the
# port nets stay as they are, so that every input keeps a BUF at its pin and
# the delay cells go behind it.
proc compact_hold_repair {} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set port_buffers [get_cells -filter "ref_name =~ BUF*" {input* port_buffer_*}]
  set port_nets [get_nets -of_objects [get_pins -of_objects $port_buffers -filter "direction == input"]]
  set_dont_touch $port_buffers
  set_dont_touch $port_nets
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
  unset_dont_touch $port_nets
  unset_dont_touch $port_buffers
}
