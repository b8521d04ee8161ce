// Partial products of a*b + c*d, all 17-bit signed, as 34 rows mod 2^34
module cov_lane_products (
  input  logic [1:0][16:0]  a,
  input  logic [1:0][16:0]  b,
  input  logic [1:0][16:0]  c,
  input  logic [1:0][16:0]  d,
  output logic [33:0][33:0] rows
);

  localparam int N = 17;

  // Each operand arrives as two register copies, which may share bits. Copy 0
  // of a multiplicand serves rows 0 to 8 and copy 1 the rest; a multiplier's
  // copies split each row at the same point.
  localparam int SPLIT = 9;

  // Baugh-Wooley rows; the two correction constants of both products add up
  // to 2^(N+1) mod 2^(2N), which sits in a free bit of the first row
  function automatic logic [2*N-1:0] partial_row(input logic [1:0][N-1:0] multiplicand,
                                                 input logic [1:0][N-1:0] multiplier,
                                                 input int                bit_index);
    logic [2*N-1:0] row;
    logic           term;
    row = '0;
    for (int j = 0; j < N; j++) begin
      term = multiplier[j >= SPLIT][bit_index] & multiplicand[bit_index >= SPLIT][j];
      if ((bit_index == N - 1) == (j == N - 1)) begin
        row[bit_index+j] = term;
      end else begin
        row[bit_index+j] = ~term;
      end
    end
    return row;
  endfunction

  always_comb begin
    for (int i = 0; i < N; i++) begin
      rows[i] = partial_row(a, b, i);
      rows[N+i] = partial_row(c, d, i);
    end
    rows[0][N+1] = 1'b1;
  end

endmodule
