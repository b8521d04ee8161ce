# Derivative's hook after macro placement: pins, then the port register bands
set tall_flow [file dirname [info script]]
source $tall_flow/pins.tcl
source $tall_flow/port_bands.tcl
