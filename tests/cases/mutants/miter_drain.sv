// Miter of the drain: the RTL (gold) and a copy (gate, module
// cov_drain_mutant) on the same inputs, except that a lane's read_data and
// read_written reach the two copies apart while that lane's read_valid is
// low. gate_read_data and gate_read_written are those free values. Every
// output is compared in every cycle, valid or not, so a pass shows that the
// drain takes a merge's read data only with read_valid. prove_mutant.py adds
// the start state and the register-pair invariants, and reads the reset's
// minimum length from RESET_CYCLES.
module miter_drain #(
  parameter int RESET_CYCLES = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             port_rst_n,
  input logic [7:0]       lane_done,
  input logic [7:0]       read_valid,
  input logic [7:0]       read_written,
  input logic [7:0][63:0] read_data,
  input logic [7:0]       gate_read_written,
  input logic [7:0][63:0] gate_read_data,
  input logic             cov_ready
);

  // Functional mode, as sign-off holds it for mutants ([[inserted]])
  logic scan_en;
  assign scan_en = 1'b0;

  // the gate copy's read inputs: the gold's where read_valid is high
  logic [7:0]       gate_written_in;
  logic [7:0][63:0] gate_data_in;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      gate_written_in[lane] = read_valid[lane] ? read_written[lane] : gate_read_written[lane];
      gate_data_in[lane] = read_valid[lane] ? read_data[lane] : gate_read_data[lane];
    end
  end

  logic             gold_drain_start, gate_drain_start;
  logic             gold_drain_done, gate_drain_done;
  logic [7:0]       gold_read_request, gate_read_request;
  logic [7:0][6:0]  gold_read_address, gate_read_address;
  logic [255:0]     gold_cov_data, gate_cov_data;
  logic             gold_cov_valid, gate_cov_valid;

  cov_drain gold (
    .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n), .scan_en(scan_en),
    .lane_done(lane_done), .drain_start(gold_drain_start), .drain_done(gold_drain_done),
    .read_request(gold_read_request), .read_address(gold_read_address),
    .read_valid(read_valid), .read_written(read_written), .read_data(read_data),
    .cov_data(gold_cov_data), .cov_valid(gold_cov_valid), .cov_ready(cov_ready)
  );

  cov_drain_mutant gate (
    .clk(clk), .rst_n(rst_n), .port_rst_n(port_rst_n), .scan_en(scan_en),
    .lane_done(lane_done), .drain_start(gate_drain_start), .drain_done(gate_drain_done),
    .read_request(gate_read_request), .read_address(gate_read_address),
    .read_valid(read_valid), .read_written(gate_written_in), .read_data(gate_data_in),
    .cov_data(gate_cov_data), .cov_valid(gate_cov_valid), .cov_ready(cov_ready)
  );

  reset_length #(.CYCLES(RESET_CYCLES)) u_reset_length (.clk(clk), .rst_n(rst_n));

  always_comb begin
    assert (gold_drain_start == gate_drain_start);
    assert (gold_drain_done == gate_drain_done);
    assert (gold_read_request == gate_read_request);
    assert (gold_read_address == gate_read_address);
    assert (gold_cov_data == gate_cov_data);
    assert (gold_cov_valid == gate_cov_valid);
  end

endmodule
