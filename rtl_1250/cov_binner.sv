// Binner. Bounds each numbered record of a pass in sample units against the
// pass's region and gives, for each lane pair, the first and last tile of the
// record in that pair's SRAM and whether it has one tile or two there. The
// input stage has rounded the box to sample columns and rows already: c_lo =
// first - 64*REGION.x and c_hi = after - 1 - 64*REGION.x, which keeps every term
// unsigned. The output register has a skid register behind it, and in_ready is
// the skid's empty flag, so the bin manager's pass done never reaches the input
// stage in the same cycle.
module cov_binner (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [3:0] in_numbered,
  input  logic in_end,
  input  logic [13:0] in_region,
  input  logic [3:0][95:0] in_vertices,
  input  logic [3:0][15:0] in_index,
  input  logic [3:0][27:0] in_first,
  input  logic [3:0][27:0] in_after,

  output logic out_valid,
  input  logic out_ready,
  output logic out_end,
  output logic [13:0] out_region,
  output logic [3:0][95:0] out_vertices,
  output logic [3:0][15:0] out_index,
  output logic [3:0][3:0] out_touch,
  output logic [3:0][3:0] out_single,
  output logic [3:0][3:0] out_double,
  output logic [3:0][1:0][2:0] out_first_x,
  output logic [3:0][1:0][2:0] out_final_x,
  output logic [3:0][1:0][2:0] out_first_y,
  output logic [3:0][1:0][2:0] out_final_y,

  output logic [2:0] ev_dropped
);

  // one axis: tile range and whether the range misses the region
  function automatic logic [6:0] bound(input logic [13:0] first, input logic [13:0] after, input logic [6:0] origin);
    logic [10:0] final_tile;
    logic [2:0] tile_lo;
    logic [2:0] tile_hi;
    logic miss;

    // no sample between, left of or right of the region
    miss = (first >= after) || (after <= {1'b0, origin, 6'd0}) || (first[13:6] > {1'b0, origin});

    final_tile = 11'((after - 14'd1) >> 3);
    tile_lo = (first[13:6] == {1'b0, origin}) ? first[5:3] : 3'd0;
    tile_hi = (final_tile[10:3] == {1'b0, origin}) ? final_tile[2:0] : 3'd7;

    return {miss, tile_hi, tile_lo};
  endfunction

  // tile ranges
  logic [3:0] dropped;
  logic [3:0] has;
  logic [3:0][2:0] x_lo;
  logic [3:0][2:0] x_hi;
  logic [3:0][2:0] y_lo;
  logic [3:0][2:0] y_hi;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [6:0] x_range;
      logic [6:0] y_range;
      x_range = bound(in_first[r][13:0], in_after[r][13:0], in_region[6:0]);
      y_range = bound(in_first[r][27:14], in_after[r][27:14], in_region[13:7]);
      dropped[r] = in_numbered[r] && (x_range[6] || y_range[6]);
      has[r] = in_numbered[r] && !x_range[6] && !y_range[6];
      x_lo[r] = x_range[2:0];
      x_hi[r] = x_range[5:3];
      y_lo[r] = y_range[2:0];
      y_hi[r] = y_range[5:3];
    end
  end

  // first and last tile of each record in each column and row parity
  logic [3:0][1:0] has_x;
  logic [3:0][1:0] has_y;
  logic [3:0][1:0][2:0] first_x;
  logic [3:0][1:0][2:0] final_x;
  logic [3:0][1:0][2:0] first_y;
  logic [3:0][1:0][2:0] final_y;
  logic [3:0][3:0] touch;
  logic [3:0][3:0] single;
  logic [3:0][3:0] double;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 2; p++) begin
        has_x[r][p] = (x_lo[r] != x_hi[r]) || (x_lo[r][0] == p[0]);
        has_y[r][p] = (y_lo[r] != y_hi[r]) || (y_lo[r][0] == p[0]);
        first_x[r][p] = (x_lo[r][0] == p[0]) ? x_lo[r] : x_lo[r] + 3'd1;
        final_x[r][p] = (x_hi[r][0] == p[0]) ? x_hi[r] : x_hi[r] - 3'd1;
        first_y[r][p] = (y_lo[r][0] == p[0]) ? y_lo[r] : y_lo[r] + 3'd1;
        final_y[r][p] = (y_hi[r][0] == p[0]) ? y_hi[r] : y_hi[r] - 3'd1;
      end
      for (int k = 0; k < 4; k++) begin
        touch[r][k] = has[r] && has_x[r][k % 2] && has_y[r][k / 2];
        single[r][k] = (first_x[r][k % 2] == final_x[r][k % 2]) && (first_y[r][k / 2] == final_y[r][k / 2]);
        double[r][k] = ((first_x[r][k % 2] == final_x[r][k % 2]) && (first_y[r][k / 2] + 3'd2 == final_y[r][k / 2]))
                    || ((first_x[r][k % 2] + 3'd2 == final_x[r][k % 2]) && (first_y[r][k / 2] == final_y[r][k / 2]));
      end
    end
  end

  // output and skid registers
  localparam int ENTRY_BITS = 1 + 14 + 4 * (96 + 16 + 4 + 4 + 4 + 24);

  logic push;
  logic output_free;
  logic output_load;
  logic skid_valid;
  logic skid_load;
  logic [ENTRY_BITS-1:0] result;
  logic [ENTRY_BITS-1:0] skid;
  logic [ENTRY_BITS-1:0] output_next;

  assign in_ready = !skid_valid;
  assign push = in_valid && in_ready;
  assign output_free = !out_valid || out_ready;
  assign output_load = output_free && (skid_valid || push);
  assign skid_load = push && !output_free;
  assign result = {in_end, in_region, in_vertices, in_index, touch, single, double, first_x, final_x, first_y, final_y};
  assign output_next = skid_valid ? skid : result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (output_free) begin
        out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end
      else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  cov_data_reg #(.WIDTH(ENTRY_BITS)) u_skid (
    .clk(clk),
    .scan_en(scan_en),
    .enable(skid_load),
    .d(result),
    .q(skid)
  );

  cov_data_reg #(.WIDTH(ENTRY_BITS)) u_output (
    .clk(clk),
    .scan_en(scan_en),
    .enable(output_load),
    .d(output_next),
    .q({out_end, out_region, out_vertices, out_index, out_touch, out_single, out_double, out_first_x, out_final_x,
        out_first_y, out_final_y})
  );

  // dropped records, counted a cycle later
  logic [3:0] dropped_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_seen <= 4'd0;
      ev_dropped <= 3'd0;
    end
    else begin
      dropped_seen <= push ? dropped : 4'd0;
      ev_dropped <= 3'(dropped_seen[0]) + 3'(dropped_seen[1]) + 3'(dropped_seen[2]) + 3'(dropped_seen[3]);
    end
  end

endmodule
