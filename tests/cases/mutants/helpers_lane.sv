// Helper invariants of the lane_s4_edge_valid_reset proof. They are asserted,
// so the proof proves them as well; they only make the pair invariants
// inductive in one step, which saves the solver the unrolled datapath.
//
// The mutant's s4_edge_valid (gate_edge_valid) differs from the RTL's only
// after a reset edge with s3_valid high: then the RTL's is 0, the mutant's 1,
// and stage 4 is empty. Edge 2's stage-5 rows differ only while stage 5 is
// empty, and a record in stage 4 has both copies' rows load at the next edge.
module helpers_lane_edge_valid #(
  parameter int GOLD_ROWS_WIDTH = 1,
  parameter int GATE_ROWS_WIDTH = 1
) (
  input logic                       gold_edge_valid,
  input logic                       gate_edge_valid,
  input logic                       s4_valid,
  input logic                       s5_valid,
  input logic [GOLD_ROWS_WIDTH-1:0] gold_rows,
  input logic [GATE_ROWS_WIDTH-1:0] gate_rows
);

  always @* begin
    assert (GOLD_ROWS_WIDTH == GATE_ROWS_WIDTH);
    if (gold_edge_valid != gate_edge_valid)
      assert (!gold_edge_valid && gate_edge_valid && !s4_valid);
    if (gold_rows != gate_rows)
      assert (!s5_valid && (!s4_valid || (gold_edge_valid && gate_edge_valid)));
  end

endmodule

// Environment of the lane_1250_s5_area_zero proof. The products of stage 3
// are cut loose: both copies take the same free rows, and each D that
// reaches stage 4 with a record lies within +-(2^32 + 2^30). The products of
// 16-bit vertices about a tile's first sample stay within +-(65535^2 - 1)
// (lane_area_bound.smt2), so the bound holds wherever the products are exact.
module helpers_lane_area_zero #(
  parameter int QUAD_WIDTH = 1
) (
  input logic [QUAD_WIDTH-1:0] gold_quad,
  input logic [QUAD_WIDTH-1:0] gate_quad,
  input logic                  s4_valid,
  input logic [2:0][33:0]      edge_d
);

  localparam logic signed [33:0] BOUND = 34'sd5368709120;

  always @* begin
    assume (gold_quad == gate_quad);
    if (s4_valid) begin
      for (int k = 0; k < 3; k++) begin
        assume ($signed(edge_d[k]) <= BOUND && $signed(edge_d[k]) >= -BOUND);
      end
    end
  end

endmodule
