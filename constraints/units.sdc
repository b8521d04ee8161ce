# Constraints of one unit synthesized on its own, in ps

# Core clock
# A unit without a clock port is a slice of a pipeline stage. It gets a
# virtual core clock with zero port delays, so its logic is timed to the
# whole period.
if {[llength [get_ports -quiet clk]] > 0} {
  create_clock -name clk -period 889.0 [get_ports clk]
} else {
  create_clock -name clk -period 889.0
  set_input_delay -clock clk 0.0 [all_inputs]
  set_output_delay -clock clk 0.0 [all_outputs]
}
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# APB clock
# Words cross between the clocks by toggle handshakes, bounded by one core
# period as at the top.
if {[llength [get_ports -quiet pclk]] > 0} {
  create_clock -name pclk -period 10000.0 [get_ports pclk]
  set_clock_uncertainty -setup 27.0 [get_clocks pclk]
  set_clock_uncertainty -hold 8.0 [get_clocks pclk]
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 889.0
  set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 889.0
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
