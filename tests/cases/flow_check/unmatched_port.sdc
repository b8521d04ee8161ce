# A port that the lane does not have: in_tile_z for in_tile_y
set_input_delay -clock clk -max 500.0 [get_ports {in_tile_z[*]}]
