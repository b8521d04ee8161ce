# Lane hook after global placement: scan chains, a buffer at each scan
# output, then the spare cells. The stitch joins the port to the last flop's
# output, whose net also feeds that flop's own logic, so without the buffer
# the port would load a register.
source [file dirname [info script]]/../common/scan_stitch.tcl

foreach port [get_ports scan_out*] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name scan_out_buffer -net_name scan_out_net
}

source [file dirname [info script]]/../common/spare_cells.tcl
