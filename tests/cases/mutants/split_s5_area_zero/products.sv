// Stages 3 and 4 of one edge as the lane wires them: the products of A * X +
// B * Y reduced to four rows, the bits of the rows that stage 3 keeps no
// register for, and D from the last two 3:2 levels.
module split_products
  import split_record::*;
(
  input logic [16:0] a,
  input logic [16:0] x,
  input logic [16:0] b,
  input logic [16:0] y
);

  logic [33:0][33:0] rows;
  logic [3:0][33:0]  quad;
  logic [3:0][33:0]  kept;
  logic [1:0][33:0]  pair;
  logic [33:0]       d;

  cov_lane_products u_products (
    .a   ({a, a}),
    .b   ({x, x}),
    .c   ({b, b}),
    .d   ({y, y}),
    .rows(rows)
  );

  cov_lane_csa #(.INPUTS(34), .OUTPUTS(4), .WIDTH(34)) u_reduce (
    .rows_in (rows),
    .rows_out(quad)
  );

  assign kept = {{quad[3][33:15], 15'd0}, {1'b0, quad[2][32:5], 5'd0}, {quad[1][33:2], 2'd0}, quad[0]};

  cov_lane_csa #(.INPUTS(4), .OUTPUTS(2), .WIDTH(34)) u_finish (
    .rows_in (kept),
    .rows_out(pair)
  );

  assign d = pair[0] + pair[1];

  always_comb begin
    assert (kept == quad);
    assert (d == edge_product(a, x, b, y));
  end

endmodule
