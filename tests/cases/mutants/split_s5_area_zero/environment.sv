// Invariants of stages 2 to 4 that the lemma takes of a record in stage 4:
// the three A of a record add up to 0, and so do the three B. They are
// asserted from the second cycle on, after a first cycle in reset.
module split_environment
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

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (u_lane.s2_valid) begin
        assert (closed(u_lane.s2_edge_a) && closed(u_lane.s2_edge_b));
      end
      if (u_lane.s3_valid) begin
        assert (closed(u_lane.s3_edge_a_of) && closed(u_lane.s3_edge_b_of));
      end
      if (u_lane.s4_valid) begin
        assert (closed(u_lane.s4_edge_a_of) && closed(u_lane.s4_edge_b_of));
      end
    end
  end

endmodule
