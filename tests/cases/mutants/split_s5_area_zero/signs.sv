// Property 2 of split_lemma for any row and column offsets that a multiple
// of A and B can be: the sign of stage 7's 22-bit sum of the clamped corner
// and both offsets is the sign of the exact edge value. split_lemma's
// instances take row = multiple(B, j) and column = multiple(A, i), which
// stay within the range assumed here for every 17-bit A and B.
module split_signs
  import split_record::*;
(
  input logic [33:0] d,
  input logic [16:0] a,
  input logic [16:0] b,
  input logic [19:0] row,
  input logic [19:0] column
);

  localparam logic [19:0] REACH = 20'd458752;

  function automatic logic within_reach(input logic [19:0] value);
    return $signed(value) <= $signed(REACH) && $signed(value) >= -$signed(REACH);
  endfunction

  logic [20:0] clamped;
  logic [21:0] sum;
  logic [39:0] value;

  always_comb begin
    clamped = saturated(corner(d, a, b));
    sum = ({clamped[20], clamped} + {{2{row[19]}}, row}) + {{2{column[19]}}, column};
    value = corner(d, a, b) + {{20{column[19]}}, column} + {{20{row[19]}}, row};
  end

  always_comb begin
    for (int count = 0; count < 8; count++) begin
      assert (within_reach(multiple(a, count)));
    end
    if (within_bound(d) && within_reach(row) && within_reach(column)) begin
      assert (sum[21] == value[39]);
    end
  end

endmodule
