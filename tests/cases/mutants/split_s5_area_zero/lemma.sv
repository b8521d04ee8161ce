// One record from the stage-4 registers to the sample test, two edges later:
// stage 5 loads at the first edge, the stage-6 rows at the second. The
// record's values are captured from stage 4 in step 0 and held.
module split_lemma
  import cov_pkg::*;
  import split_record::*;
#(
  // the property of split_properties asserted
  parameter int CHECK = 6
) (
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

  // lane probes
  logic [2:0][33:0]           stage4_d;
  logic [2:0][16:0]           stage4_a;
  logic [2:0][16:0]           stage4_b;
  logic [2:0][7:0][21:0]      row_base;
  logic [2:0][7:0][1:0][19:0] column_offset;
  logic [63:0]                hit;

  assign stage4_d = u_lane.s4_edge_d_of;
  assign stage4_a = u_lane.s4_edge_a_of;
  assign stage4_b = u_lane.s4_edge_b_of;
  assign row_base = u_lane.s6_row_base_of;
  assign column_offset = u_lane.s6_column_offset_of;
  assign hit = u_lane.hit;

  // step count and the record
  logic [1:0]       step = 2'd0;
  logic [2:0][33:0] record_d;
  logic [2:0][16:0] record_a;
  logic [2:0][16:0] record_b;
  logic             record_zero;
  logic             record_negative;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
    if (step == 2'd0) begin
      record_d <= stage4_d;
      record_a <= stage4_a;
      record_b <= stage4_b;
      record_zero <= u_lane.area_zero;
      record_negative <= u_lane.area_negative;
    end
  end

  logic [2:0][7:0]      columns_hold;
  logic [2:0][7:0]      rows_hold;
  logic [2:0][7:0][7:0] signs_hold;
  logic [7:0][7:0]      hit_holds;
  logic                 area_holds;
  logic [7:0][7:0]      fill_rule_holds;
  logic                 no_hit_holds;
  logic [6:0]           holds;

  assign holds = {no_hit_holds, &fill_rule_holds, area_holds, &hit_holds, &signs_hold,
                  &rows_hold, &columns_hold};

  split_properties u_properties (
    .record_d       (record_d),
    .record_a       (record_a),
    .record_b       (record_b),
    .record_zero    (record_zero),
    .record_negative(record_negative),
    .row_base       (row_base),
    .column_offset  (column_offset),
    .hit            (hit),
    .columns_hold   (columns_hold),
    .rows_hold      (rows_hold),
    .signs_hold     (signs_hold),
    .hit_holds      (hit_holds),
    .area_holds     (area_holds),
    .fill_rule_holds(fill_rule_holds),
    .no_hit_holds   (no_hit_holds)
  );

  // a record in stage 4 out of reset, its values as stage 4 can hold them
  always_comb begin
    if (step == 2'd0) begin
      assume (rst_n && u_lane.s4_valid);
      assume (closed(stage4_a) && closed(stage4_b));
      for (int k = 0; k < 3; k++) begin
        assume (within_bound(stage4_d[k]));
      end
    end
  end

  always_comb begin
    if (step == 2'd2) begin
      assert (holds[CHECK]);
    end
  end

endmodule
