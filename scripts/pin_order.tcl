# Pin order of the top, one pin a line with its edge, each edge from the west
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# South edge: the shading cluster's input stream, then its output stream
set south [concat [bus tri_data 512] tri_valid tri_ready [bus cov_data 256] cov_valid cov_ready]

# North edge: clocks and resets, APB, then test
set north [concat clk rst_n pclk presetn [bus paddr 12] psel penable pwrite [bus pwdata 32] \
  [bus prdata 32] pready pslverr scan_en test_mode [bus scan_in 21] [bus scan_out 21]]

foreach pin $south {
  puts "$pin south"
}
foreach pin $north {
  puts "$pin north"
}
