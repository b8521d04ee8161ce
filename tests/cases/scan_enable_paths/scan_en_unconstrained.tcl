# scan_en's input delay is taken off the loaded copy, which leaves it
# unconstrained
unset_input_delay -clock [get_clocks clk] [get_ports scan_en]
puts "case: input delay of scan_en removed"
