# Engine hook after macro placement: pins, then the port register bands
set engine_flow [file dirname [info script]]
source $engine_flow/pins.tcl
source $engine_flow/port_bands.tcl
