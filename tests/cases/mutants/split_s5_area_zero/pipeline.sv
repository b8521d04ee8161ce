// The RTL (gold) and the mutated lane (gate) on the same inputs, from equal
// start states with rst_n low in the first cycle. Every register of stages 1
// to 7 is asserted equal to its twin in every cycle, except edge 0's stage-6
// row bases: the mutant leaves them unclamped for a record of zero area, so
// they are equal unless the record in stage 6 has zero area.
//
// The lemma enters as an assumption in the form proved by split_lemma: two
// cycles after stage 4 holds a record out of reset, of zero area and with the
// values of split_environment, neither copy has a hit. split_environment's
// invariants are assumed as well.
module split_pipeline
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

  logic                  gold_out_valid;
  logic                  gold_out_batch_end;
  logic [63:0]           gold_out_mask;
  logic [INDEX_BITS-1:0] gold_out_index;
  logic [SLOT_BITS-1:0]  gold_out_slot;
  logic                  gate_out_valid;
  logic                  gate_out_batch_end;
  logic [63:0]           gate_out_mask;
  logic [INDEX_BITS-1:0] gate_out_index;
  logic [SLOT_BITS-1:0]  gate_out_slot;

  cov_lane gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_batch_end (in_batch_end),
    .in_tri       (in_tri),
    .in_index     (in_index),
    .in_slot      (in_slot),
    .in_tile_x    (in_tile_x),
    .in_tile_y    (in_tile_y),
    .out_valid    (gold_out_valid),
    .out_batch_end(gold_out_batch_end),
    .out_mask     (gold_out_mask),
    .out_index    (gold_out_index),
    .out_slot     (gold_out_slot),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     ()
  );

  cov_lane_mutant gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_batch_end (in_batch_end),
    .in_tri       (in_tri),
    .in_index     (in_index),
    .in_slot      (in_slot),
    .in_tile_x    (in_tile_x),
    .in_tile_y    (in_tile_y),
    .out_valid    (gate_out_valid),
    .out_batch_end(gate_out_batch_end),
    .out_mask     (gate_out_mask),
    .out_index    (gate_out_index),
    .out_slot     (gate_out_slot),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     ()
  );

  // registers of stages 1 to 5 in one vector per copy
  `define FRONT(lane) { \
    lane.s1_valid, lane.s1_batch_end, lane.s1_tri, lane.s1_index, lane.s1_slot, lane.s1_tile_x, \
    lane.s1_tile_y, \
    lane.s2_valid, lane.s2_batch_end, lane.s2_vertex_x, lane.s2_vertex_y, lane.s2_edge_a, \
    lane.s2_edge_b, lane.s2_index, lane.s2_slot, lane.s2_vertex_x_copy, lane.s2_vertex_y_copy, \
    lane.s2_edge_a_copy, lane.s2_edge_b_copy, \
    lane.s3_valid, lane.s3_batch_end, lane.s3_index, lane.s3_slot, lane.s3_product_of, \
    lane.s3_edge_a_of, lane.s3_edge_b_of, \
    lane.s4_valid, lane.s4_batch_end, lane.s4_index, lane.s4_slot, lane.s4_edge_d_of, \
    lane.s4_edge_a_of, lane.s4_edge_b_of, \
    lane.s5_valid, lane.s5_batch_end, lane.s5_index, lane.s5_slot, lane.s5_edge_d_of, \
    lane.s5_edge_c_of, lane.s5_d_sign_of, lane.s5_c_sign_of, lane.s5_d_in_range_of, \
    lane.s5_c_in_range_of, lane.s5_edge_a_of, lane.s5_edge_b_of, lane.s5_minus_a_of, \
    lane.s5_minus_b_of, lane.s5_negate_of, lane.s5_increment_of, lane.s5_edge_valid_of }

  // registers of stages 6 and 7 but edge 0's row bases
  `define BACK(lane) { \
    lane.s6_valid, lane.s6_batch_end, lane.s6_index, lane.s6_slot, lane.s6_slot_select, \
    lane.s6_in_reset, lane.s6_row_base_of[2], lane.s6_row_base_of[1], lane.s6_column_offset_of, \
    lane.s7_covered_of, lane.s7_valid, lane.s7_batch_end, lane.s7_mask, lane.s7_index, \
    lane.s7_slot }

  // s5_area_zero, gold's only (the mutant leaves it unread), is loaded with
  // the area of each record that stage 6's rows of edge 0 take
  logic started = 1'b0;
  logic record_zero;
  logic zero_one_back = 1'b0;
  logic zero_two_back = 1'b0;
  logic stage4_record;

  always_comb begin
    stage4_record = gold.s4_valid && closed(gold.s4_edge_a_of) && closed(gold.s4_edge_b_of);
    for (int k = 0; k < 3; k++) begin
      stage4_record = stage4_record && within_bound(gold.s4_edge_d_of[k]);
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (gold.s5_edge_valid_of[0]) begin
      record_zero <= gold.s5_area_zero;
    end
    zero_one_back <= stage4_record && rst_n && gold.area_zero;
    zero_two_back <= zero_one_back;
  end

  // environment and lemma
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (`FRONT(gold) == `FRONT(gate));
      assume (`BACK(gold) == `BACK(gate));
      assume (gold.s6_row_base_of[0] == gate.s6_row_base_of[0]);
    end else if (gold.s4_valid) begin
      assume (stage4_record);
    end
    if (zero_two_back) begin
      assume (gold.hit == '0 && gate.hit == '0);
    end
  end

  // correspondence
  always_comb begin
    assert (`FRONT(gold) == `FRONT(gate));
    assert (`BACK(gold) == `BACK(gate));
    assert (gold.s6_row_base_of[0] == gate.s6_row_base_of[0] || record_zero);
    assert (gold_out_valid == gate_out_valid && gold_out_batch_end == gate_out_batch_end
            && gold_out_mask == gate_out_mask && gold_out_index == gate_out_index
            && gold_out_slot == gate_out_slot);
  end

endmodule
