# Copies of the lane and the top in which bit 31 of the carry row of edge 2's
# product register reads 0, in the lane alone and in lane 1 of the top:
# tclsh force_product_bit.tcl LANE_RTL ENGINE_RTL OUT_DIR
lassign $argv lane_input engine_input output

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc patch {text old new} {
  set at [string first $old $text]
  if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "force_product_bit: '$old' is not found exactly once"
  }
  return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

file mkdir $output

# The parameter is on by default, so the lane bench builds the forced lane
set lane [read_text $lane_input]
set lane [patch $lane "import cov_pkg::*;\n(" "import cov_pkg::*;\n#(parameter bit FORCE_PRODUCT_BIT = 1'b1)\n("]
set lane [patch $lane "assign s3_product_of\[k\] = s3_product;" \
  "assign s3_product_of\[k\] = FORCE_PRODUCT_BIT && k == 2 ? s3_product & ~(68'h1 << 65) : s3_product;"]
write_text $output/[file tail $lane_input] $lane

set engine [read_text $engine_input]
set engine [patch $engine "cov_lane u_lane (" "cov_lane #(.FORCE_PRODUCT_BIT(i == 1)) u_lane ("]
write_text $output/[file tail $engine_input] $engine
puts "force_product_bit: s3_product\[65\] of gen_s3\[2\] held at 0 in $output"
