// D of stage 4 is the D that stage 3's products give the record that entered
// the lane, and its operands are the record's: a ghost copy of each record's
// vertices and tile moves down stages 1 to 4 with the lane's own enables, and
// from stage 3 on so do the operands and the D of the products, taken
// together when stage 3 loads. split_products proves that D to be
// A * X + B * Y of those operands mod 2^34, wherever each copy of an operand
// bit equals its register, which this module proves of stage 2.
module split_exact
  import cov_pkg::*;
  import split_record::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   in_valid,
  input logic                   in_batch_end,
  input logic [VERTEX_BITS-1:0] in_tri,
  input logic [INDEX_BITS-1:0]  in_index,
  input logic [SLOT_BITS-1:0]   in_slot,
  input logic [TILE_BITS-1:0]   in_tile_x,
  input logic [TILE_BITS-1:0]   in_tile_y
);

  cov_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_batch_end (in_batch_end),
    .in_tri       (in_tri),
    .in_index     (in_index),
    .in_slot      (in_slot),
    .in_tile_x    (in_tile_x),
    .in_tile_y    (in_tile_y),
    .out_valid    (),
    .out_batch_end(),
    .out_mask     (),
    .out_index    (),
    .out_slot     (),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     ()
  );

  // edge k's operands of a record: A, X, B, Y
  function automatic logic [3:0][16:0] operands(input logic [VERTEX_BITS-1:0] vertices,
                                                input logic [TILE_BITS-1:0] tile_x,
                                                input logic [TILE_BITS-1:0] tile_y,
                                                input int k);
    logic [16:0] x;
    logic [16:0] y;
    logic [16:0] next_x;
    logic [16:0] next_y;
    x = {1'b0, vertices[32*k +: 16]};
    y = {1'b0, vertices[32*k+16 +: 16]};
    next_x = {1'b0, vertices[32*((k+1)%3) +: 16]};
    next_y = {1'b0, vertices[32*((k+1)%3)+16 +: 16]};
    return {y - next_y, x - {1'b0, tile_x, 6'd4}, next_x - x, y - {1'b0, tile_y, 6'd4}};
  endfunction

  // ghost records, stages 1 to 4
  logic [4:1][VERTEX_BITS-1:0] ghost_vertices;
  logic [4:1][TILE_BITS-1:0]   ghost_tile_x;
  logic [4:1][TILE_BITS-1:0]   ghost_tile_y;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      ghost_vertices[1] <= in_tri;
      ghost_tile_x[1] <= in_tile_x;
      ghost_tile_y[1] <= in_tile_y;
    end
    if (u_lane.s1_valid) begin
      ghost_vertices[2] <= ghost_vertices[1];
      ghost_tile_x[2] <= ghost_tile_x[1];
      ghost_tile_y[2] <= ghost_tile_y[1];
    end
    if (u_lane.s2_valid) begin
      ghost_vertices[3] <= ghost_vertices[2];
      ghost_tile_x[3] <= ghost_tile_x[2];
      ghost_tile_y[3] <= ghost_tile_y[2];
    end
    if (u_lane.s3_valid) begin
      ghost_vertices[4] <= ghost_vertices[3];
      ghost_tile_x[4] <= ghost_tile_x[3];
      ghost_tile_y[4] <= ghost_tile_y[3];
    end
  end

  // stage 4's last two 3:2 levels and add, on stage 3's kept rows
  logic [2:0][3:0][33:0] kept;
  logic [2:0][1:0][33:0] pair;
  logic [2:0][33:0]      product_d;
  logic [2:0]            copies_equal;

  for (genvar k = 0; k < 3; k++) begin : gen_finish
    assign kept[k] = {{u_lane.product_quad[k][3][33:15], 15'd0},
                      {1'b0, u_lane.product_quad[k][2][32:5], 5'd0},
                      {u_lane.product_quad[k][1][33:2], 2'd0}, u_lane.product_quad[k][0]};

    cov_lane_csa #(.INPUTS(4), .OUTPUTS(2), .WIDTH(34)) u_finish (
      .rows_in (kept[k]),
      .rows_out(pair[k])
    );

    assign product_d[k] = pair[k][0] + pair[k][1];
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      copies_equal[k] =
        u_lane.s2_edge_a_copy[k] == {u_lane.s2_edge_a[k][16:15], u_lane.s2_edge_a[k][0]}
        && u_lane.s2_edge_b_copy[k] == {u_lane.s2_edge_b[k][16:15], u_lane.s2_edge_b[k][0]}
        && u_lane.s2_vertex_x_copy[k] == {u_lane.s2_vertex_x[k][16:15], u_lane.s2_vertex_x[k][0]}
        && u_lane.s2_vertex_y_copy[k] == {u_lane.s2_vertex_y[k][16:15], u_lane.s2_vertex_y[k][0]};
    end
  end

  // operands and the products' D of each record, from stage 3 on
  logic [3:4][2:0][3:0][16:0] ghost_operand;
  logic [3:4][2:0][33:0]      ghost_d;
  logic                       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (u_lane.s2_valid) begin
      for (int k = 0; k < 3; k++) begin
        ghost_operand[3][k] <= {u_lane.s2_edge_a[k], u_lane.s2_vertex_x[k], u_lane.s2_edge_b[k],
                                u_lane.s2_vertex_y[k]};
      end
      ghost_d[3] <= product_d;
    end
    if (u_lane.s3_valid) begin
      ghost_operand[4] <= ghost_operand[3];
      ghost_d[4] <= ghost_d[3];
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (u_lane.s1_valid) begin
        assert (u_lane.s1_tri == ghost_vertices[1] && u_lane.s1_tile_x == ghost_tile_x[1]
                && u_lane.s1_tile_y == ghost_tile_y[1]);
      end
      for (int k = 0; k < 3; k++) begin
        logic [3:0][16:0] operand;
        if (u_lane.s2_valid) begin
          operand = operands(ghost_vertices[2], ghost_tile_x[2], ghost_tile_y[2], k);
          assert (copies_equal[k]);
          assert ({u_lane.s2_edge_a[k], u_lane.s2_vertex_x[k], u_lane.s2_edge_b[k],
                   u_lane.s2_vertex_y[k]} == operand);
        end
        if (u_lane.s3_valid) begin
          assert (u_lane.edge_d[k] == ghost_d[3][k]);
          assert (ghost_operand[3][k] == operands(ghost_vertices[3], ghost_tile_x[3], ghost_tile_y[3], k));
        end
        if (u_lane.s4_valid) begin
          assert (u_lane.s4_edge_d_of[k] == ghost_d[4][k]);
          assert (ghost_operand[4][k] == operands(ghost_vertices[4], ghost_tile_x[4], ghost_tile_y[4], k));
        end
      end
    end
  end

endmodule
