// Environment of a proof: every stretch of rst_n low lasts at least CYCLES
// clk cycles (sampled at CYCLES or more edges). low_run counts the cycles of
// the current stretch up to the previous one; it starts at 0, so a proof's
// first cycles are outside any reset. CYCLES = 1 allows any length.
module reset_length #(
  parameter int CYCLES = 1
) (
  input logic clk,
  input logic rst_n
);

  logic [3:0] low_run = 4'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_run <= 4'd0;
    end else if (low_run != 4'd15) begin
      low_run <= low_run + 4'd1;
    end
  end

  always_comb begin
    if (rst_n && low_run != 4'd0) begin
      assume (low_run >= 4'(CYCLES));
    end
  end

endmodule
