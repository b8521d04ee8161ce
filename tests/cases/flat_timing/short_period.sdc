# The core clock at 700 ps, under the lanes' own minimum period of 870 ps
create_clock -name clk -period 700.0 [get_ports clk]
