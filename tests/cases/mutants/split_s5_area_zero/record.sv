// A record's edge values as exact integers, in 40 bits, where no sum of the
// lane's values can wrap
package split_record;

  // |D| of 16-bit vertices about a tile's first sample (bound.smt2)
  localparam logic [39:0] D_BOUND = 40'd4294836224;

  function automatic logic [39:0] wide_d(input logic [33:0] d);
    return {{6{d[33]}}, d};
  endfunction

  function automatic logic [39:0] wide_ab(input logic [16:0] value);
    return {{23{value[16]}}, value};
  endfunction

  function automatic logic within_bound(input logic [33:0] d);
    return $signed(wide_d(d)) <= $signed(D_BOUND) && $signed(wide_d(d)) >= -$signed(D_BOUND);
  endfunction

  // the three A (or B) of a record add up to 0
  function automatic logic closed(input logic [2:0][16:0] value);
    return wide_ab(value[0]) + wide_ab(value[1]) + wide_ab(value[2]) == 40'd0;
  endfunction

  function automatic logic [39:0] area_sum(input logic [2:0][33:0] d);
    return wide_d(d[0]) + wide_d(d[1]) + wide_d(d[2]);
  endfunction

  // top or left edge for area2 >= 0: A > 0, or A = 0 and B > 0
  function automatic logic top_left(input logic [16:0] a, input logic [16:0] b);
    return $signed(a) > 17'sd0 || (a == 17'd0 && $signed(b) > 17'sd0);
  endfunction

  // C' = -D - 1 + top_left in units of 8 (rounded down), as the sample test
  // reads it
  function automatic logic [39:0] corner(input logic [33:0] d, input logic [16:0] a,
                                         input logic [16:0] b);
    logic [39:0] biased;
    biased = 40'd0 - wide_d(d) - 40'd1 + {39'd0, top_left(a, b)};
    return {{3{biased[39]}}, biased[39:3]};
  endfunction

  // count * A, which fits 20 bits for any 17-bit A and count up to 7
  function automatic logic [19:0] multiple(input logic [16:0] value, input int count);
    return 20'(count) * {{3{value[16]}}, value};
  endfunction

  // the corner clamped to 21 bits
  function automatic logic [20:0] saturated(input logic [39:0] value);
    if ($signed(value) < -40'sd1048576) begin
      return 21'h100000;
    end else if ($signed(value) > 40'sd1048575) begin
      return 21'h0fffff;
    end
    return value[20:0];
  endfunction

  // edge value at sample (i, j) in units of 8: floor(C' / 8) + i * A + j * B
  function automatic logic [39:0] sample_value(input logic [33:0] d, input logic [16:0] a,
                                               input logic [16:0] b, input int i, input int j);
    logic [19:0] column;
    logic [19:0] row;
    column = multiple(a, i);
    row = multiple(b, j);
    return corner(d, a, b) + {{20{column[19]}}, column} + {{20{row[19]}}, row};
  endfunction

  // D = A * X + B * Y of 17-bit operands, mod 2^34
  function automatic logic [33:0] edge_product(input logic [16:0] a, input logic [16:0] x,
                                        input logic [16:0] b, input logic [16:0] y);
    return {{17{a[16]}}, a} * {{17{x[16]}}, x} + {{17{b[16]}}, b} * {{17{y[16]}}, y};
  endfunction

endpackage
