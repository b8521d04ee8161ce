// Two-flop synchronizer, the first sampling point of every foreign signal
module sync_2ff (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // clear_n is this domain's own reset, so both halves of a handshake start clean
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
