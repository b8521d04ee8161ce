# Pin order of the tall-outline top, one pin a line with its edge, each edge
# from the north
proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West edge: the shading cluster's input stream, then its output stream, in
# the cluster's bit order, least significant bit first from the north
set west [concat [bus tri_data 512] tri_valid tri_ready [bus cov_data 256] cov_valid cov_ready]

# Scan pins of lane K: its two chains in and out
proc lane {k} {
  list "scan_in\[[expr {2 * $k}]\]" "scan_in\[[expr {2 * $k + 1}]\]" \
    "scan_out\[[expr {2 * $k}]\]" "scan_out\[[expr {2 * $k + 1}]\]"
}

# East edge: the scan pins of the north row's lanes, which face the band
# along the row's south edge, then the top's first two chains, the APB,
# clk at mid-edge, the rest of the top's chains, and the scan pins of the
# south row's lanes. The scan ports feed the lanes' pins with no register
# between, so their pins lie as close to the lanes' pin edges as the order
# allows.
set east [concat rst_n presetn test_mode pclk [lane 0] [lane 2] [lane 4] [lane 6] \
  {scan_in[16]} {scan_out[16]} {scan_in[17]} {scan_out[17]} [bus paddr 12] psel penable pwrite pready \
  [bus pwdata 32] clk [bus prdata 32] pslverr scan_en \
  {scan_in[18]} {scan_out[18]} {scan_in[19]} {scan_out[19]} {scan_in[20]} {scan_out[20]} \
  [lane 1] [lane 3] [lane 5] [lane 7]]

puts "# Written by scripts/pin_order_tall.tcl: each pin and its edge, each edge from the north"
foreach pin $west {
  puts "$pin west"
}
foreach pin $east {
  puts "$pin east"
}
