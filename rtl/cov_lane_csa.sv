// Carry-save reduction of equal-width rows by levels of 3:2 counters
module cov_lane_csa #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 8
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // rows left after a number of levels
  function automatic int rows_after(input int levels);
    int count;
    count = INPUTS;
    for (int l = 0; l < levels; l++) begin
      if (count > OUTPUTS) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  for (genvar l = 1; l <= LEVELS; l++) begin : gen_level
    localparam int ABOVE = rows_after(l - 1);
    localparam int GROUPS = ABOVE / 3;
    localparam int LEFT = ABOVE - 3 * GROUPS;

    logic [INPUTS-1:0][WIDTH-1:0] above;
    logic [INPUTS-1:0][WIDTH-1:0] rows;

    if (l == 1) begin : gen_first
      assign above = rows_in;
    end else begin : gen_next
      assign above = gen_level[l-1].rows;
    end

    // 3:2 counters; the carry row moves up one bit and its lowest bit is free
    for (genvar g = 0; g < GROUPS; g++) begin : gen_counter
      assign rows[2*g] = above[3*g] ^ above[3*g+1] ^ above[3*g+2];
      assign rows[2*g+1] = {(above[3*g][WIDTH-2:0] & above[3*g+1][WIDTH-2:0])
                            | (above[3*g][WIDTH-2:0] & above[3*g+2][WIDTH-2:0])
                            | (above[3*g+1][WIDTH-2:0] & above[3*g+2][WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 0; r < LEFT; r++) begin : gen_pass
      assign rows[2*GROUPS+r] = above[3*GROUPS+r];
    end

    for (genvar r = 2 * GROUPS + LEFT; r < INPUTS; r++) begin : gen_unused
      assign rows[r] = '0;
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : gen_outputs
    if (r < FINAL_ROWS && LEVELS == 0) begin : gen_input_row
      assign rows_out[r] = rows_in[r];
    end else if (r < FINAL_ROWS) begin : gen_row
      assign rows_out[r] = gen_level[LEVELS].rows[r];
    end else begin : gen_zero
      assign rows_out[r] = '0;
    end
  end

endmodule
