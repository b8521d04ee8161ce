// Miter of one merge with the read port of its bank: the RTL (gold) and a
// mutated copy (gate, module cov_merge_mutant) on the same inputs, every
// output of the merge but bank_read_enable compared in every cycle, valid or
// not. bank_read_enable only reaches the bank of the same slice in
// cov_engine, so it is compared through what the bank returns instead. With
// QUALIFIED_READ set, read_data is compared only while read_valid is high,
// which is all that the drain takes of it.
//
// The bank: its words change only through the write port, which is compared,
// so both banks hold the same words at all times, and a read of one address
// at one edge returns the same word in both. read_word is that word, an
// arbitrary value in each cycle. Each copy's read register (fakeregfile's
// rdata_out) takes it at an edge where that copy's read enable is high, and
// holds otherwise. A read that only one copy makes gets an arbitrary word,
// which covers whatever the bank held. prove_mutant.py adds the equal start
// state, the register-pair invariants, and reads the reset's minimum length
// from RESET_CYCLES.
module miter_merge
  import cov_pkg::*;
#(
  parameter int RESET_CYCLES = 1,
  parameter bit QUALIFIED_READ = 1'b0
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  lane_valid,
  input logic                  lane_batch_end,
  input logic [63:0]           lane_mask,
  input logic [INDEX_BITS-1:0] lane_index,
  input logic [SLOT_BITS-1:0]  lane_slot,
  input logic                  drain_start,
  input logic                  read_request,
  input logic [6:0]            read_address,
  input logic [63:0]           read_word
);

  logic                  gold_credit_return, gate_credit_return;
  logic                  gold_batch_done, gate_batch_done;
  logic                  gold_read_valid, gate_read_valid;
  logic                  gold_read_written, gate_read_written;
  logic [63:0]           gold_read_data, gate_read_data;
  logic                  gold_bank_read_enable, gate_bank_read_enable;
  logic [6:0]            gold_bank_read_address, gate_bank_read_address;
  logic                  gold_bank_write_enable, gate_bank_write_enable;
  logic [6:0]            gold_bank_write_address, gate_bank_write_address;
  logic [63:0]           gold_bank_write_data, gate_bank_write_data;
  logic [63:0]           gold_bank_write_mask, gate_bank_write_mask;

  // Functional mode, as sign-off holds it for mutants ([[inserted]]): scan
  // flops and chains come in after the floorplan, so the RTL has no shift
  // path, and scan_en at 1 would only open every clock gate on RTL data.
  logic scan_en;
  assign scan_en = 1'b0;

  // each copy's bank read register
  logic [63:0] gold_bank_rdata;
  logic [63:0] gate_bank_rdata;

  always_ff @(posedge clk) begin
    if (gold_bank_read_enable) begin
      gold_bank_rdata <= read_word;
    end
    if (gate_bank_read_enable) begin
      gate_bank_rdata <= read_word;
    end
  end

  cov_merge gold (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .lane_valid(lane_valid), .lane_batch_end(lane_batch_end), .lane_mask(lane_mask),
    .lane_index(lane_index), .lane_slot(lane_slot), .credit_return(gold_credit_return),
    .batch_done(gold_batch_done), .drain_start(drain_start),
    .read_request(read_request), .read_address(read_address), .read_valid(gold_read_valid),
    .read_written(gold_read_written), .read_data(gold_read_data),
    .bank_read_enable(gold_bank_read_enable), .bank_read_address(gold_bank_read_address),
    .bank_read_data(gold_bank_rdata), .bank_write_enable(gold_bank_write_enable),
    .bank_write_address(gold_bank_write_address), .bank_write_data(gold_bank_write_data),
    .bank_write_mask(gold_bank_write_mask)
  );

  cov_merge_mutant gate (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .lane_valid(lane_valid), .lane_batch_end(lane_batch_end), .lane_mask(lane_mask),
    .lane_index(lane_index), .lane_slot(lane_slot), .credit_return(gate_credit_return),
    .batch_done(gate_batch_done), .drain_start(drain_start),
    .read_request(read_request), .read_address(read_address), .read_valid(gate_read_valid),
    .read_written(gate_read_written), .read_data(gate_read_data),
    .bank_read_enable(gate_bank_read_enable), .bank_read_address(gate_bank_read_address),
    .bank_read_data(gate_bank_rdata), .bank_write_enable(gate_bank_write_enable),
    .bank_write_address(gate_bank_write_address), .bank_write_data(gate_bank_write_data),
    .bank_write_mask(gate_bank_write_mask)
  );

  reset_length #(.CYCLES(RESET_CYCLES)) u_reset_length (.clk(clk), .rst_n(rst_n));

  always_comb begin
    assert (gold_credit_return == gate_credit_return);
    assert (gold_batch_done == gate_batch_done);
    assert (gold_read_valid == gate_read_valid);
    assert (gold_read_written == gate_read_written);
    if (!QUALIFIED_READ || gold_read_valid) assert (gold_read_data == gate_read_data);
    assert (gold_bank_read_address == gate_bank_read_address);
    assert (gold_bank_write_enable == gate_bank_write_enable);
    assert (gold_bank_write_address == gate_bank_write_address);
    assert (gold_bank_write_data == gate_bank_write_data);
    assert (gold_bank_write_mask == gate_bank_write_mask);
  end

endmodule
