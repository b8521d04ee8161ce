// Miter of the coverage lane: the RTL (gold) and a mutated copy (gate, module
// cov_lane_mutant) side by side on the same inputs, every output compared in
// every cycle, valid or not. prove_mutant.py adds the start state (every
// register of gate equal to its twin in gold, at arbitrary values) and the
// register-pair invariants, and reads the reset's minimum length from
// RESET_CYCLES.
module miter_lane
  import cov_pkg::*;
#(
  parameter int RESET_CYCLES = 1
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   in_valid,
  input logic                   in_batch_end,
  input logic [VERTEX_BITS-1:0] in_tri,
  input logic [INDEX_BITS-1:0]  in_index,
  input logic [SLOT_BITS-1:0]   in_slot,
  input logic [TILE_BITS-1:0]   in_tile_x,
  input logic [TILE_BITS-1:0]   in_tile_y,
  input logic [1:0]             scan_in
);

  // Functional mode, as sign-off holds it for mutants ([[inserted]]): scan
  // flops and chains come in after the floorplan, so the RTL has no shift
  // path, and scan_en at 1 would only open every clock gate on RTL data.
  logic scan_en;
  assign scan_en = 1'b0;

  logic                  gold_out_valid, gate_out_valid;
  logic                  gold_out_batch_end, gate_out_batch_end;
  logic [63:0]           gold_out_mask, gate_out_mask;
  logic [INDEX_BITS-1:0] gold_out_index, gate_out_index;
  logic [SLOT_BITS-1:0]  gold_out_slot, gate_out_slot;
  logic [1:0]            gold_scan_out, gate_scan_out;

  cov_lane gold (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_batch_end(in_batch_end), .in_tri(in_tri), .in_index(in_index),
    .in_slot(in_slot), .in_tile_x(in_tile_x), .in_tile_y(in_tile_y),
    .out_valid(gold_out_valid), .out_batch_end(gold_out_batch_end), .out_mask(gold_out_mask),
    .out_index(gold_out_index), .out_slot(gold_out_slot),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(gold_scan_out)
  );

  cov_lane_mutant gate (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_batch_end(in_batch_end), .in_tri(in_tri), .in_index(in_index),
    .in_slot(in_slot), .in_tile_x(in_tile_x), .in_tile_y(in_tile_y),
    .out_valid(gate_out_valid), .out_batch_end(gate_out_batch_end), .out_mask(gate_out_mask),
    .out_index(gate_out_index), .out_slot(gate_out_slot),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(gate_scan_out)
  );

  reset_length #(.CYCLES(RESET_CYCLES)) u_reset_length (.clk(clk), .rst_n(rst_n));

  always_comb begin
    assert (gold_out_valid == gate_out_valid);
    assert (gold_out_batch_end == gate_out_batch_end);
    assert (gold_out_mask == gate_out_mask);
    assert (gold_out_index == gate_out_index);
    assert (gold_out_slot == gate_out_slot);
    assert (gold_scan_out == gate_scan_out);
  end

endmodule
