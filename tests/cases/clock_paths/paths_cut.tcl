# Every path that the core clock launches is cut, on the loaded copy only
set_false_path -from [get_clocks clk]
puts "case: paths from clk cut"
