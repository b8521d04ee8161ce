// Clock-gated data register, one gate per group of at most GROUP flops
module cov_data_reg #(
  parameter int WIDTH = 128,
  parameter int GROUP = 128
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int SIZE = (WIDTH + GROUPS - 1) / GROUPS;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LO = g * SIZE;
    localparam int HI = (LO + SIZE > WIDTH) ? WIDTH - 1 : LO + SIZE - 1;

    logic gated_clk;
    logic [HI-LO:0] bits;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HI:LO];
    end

    assign q[HI:LO] = bits;
  end

endmodule
