# Pin order of the top, one pin a line with its edge, each edge from the west
proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# South edge: the shading cluster's input stream, then its output stream
set south [concat [bus tri_data 512] tri_valid tri_ready [bus cov_data 256] cov_valid cov_ready]

# Scan pins of lane K: its two chains in and out
proc lane {k} {
  list "scan_in\[[expr {2 * $k}]\]" "scan_in\[[expr {2 * $k + 1}]\]" \
    "scan_out\[[expr {2 * $k}]\]" "scan_out\[[expr {2 * $k + 1}]\]"
}

# North edge: each lane's scan pins over the lane, in lane order, with the
# APB, reset and top chain pins in the gaps and clk at mid-edge. The scan
# ports feed the lanes' pins with no register between, so any offset along
# the edge is wire on a port path that shares no clock tree.
set north [concat rst_n presetn test_mode pclk [bus paddr 6] [lane 0] \
  {scan_in[16]} {scan_out[16]} [bus paddr 6 6] psel penable pwrite pready [lane 1] \
  [bus pwdata 12] [lane 2] \
  {scan_in[17]} {scan_out[17]} [bus pwdata 10 12] [lane 3] \
  [bus pwdata 5 22] clk [bus pwdata 5 27] [bus prdata 2] [lane 4] \
  {scan_in[18]} {scan_out[18]} [bus prdata 10 2] [lane 5] \
  [bus prdata 12 12] [lane 6] \
  {scan_in[19]} {scan_out[19]} [bus prdata 8 24] [lane 7] \
  scan_en pslverr {scan_in[20]} {scan_out[20]}]

foreach pin $south {
  puts "$pin south"
}
foreach pin $north {
  puts "$pin north"
}
