# Clock wires are estimated as M5, on which the tree is routed, instead of the
# platform's average over all layers, which is more than twice as resistive
set_wire_rc -clock -layer M5
