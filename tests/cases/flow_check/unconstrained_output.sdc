# Bad input: one lane output loses its output delay and is left untimed
unset_output_delay -clock [get_clocks clk] [get_ports out_valid]
