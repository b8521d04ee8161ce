// Binner. Bounds each numbered record of a pass in sample units against the
// pass's region and gives the range of tiles it touches. The ceiling and floor of
// the sample division are taken on the vertex before the region offset, since the
// offset is a multiple of eight samples: c_lo = (xmin + 3) / 8 - 64*REGION.x and
// c_hi = (xmax + 4) / 8 - 1 - 64*REGION.x, which keeps every term unsigned.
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
  input  logic [3:0][31:0] in_low,
  input  logic [3:0][31:0] in_high,

  output logic out_valid,
  input  logic out_ready,
  output logic [3:0] out_has,
  output logic out_end,
  output logic [13:0] out_region,
  output logic [3:0][95:0] out_vertices,
  output logic [3:0][15:0] out_index,
  output logic [3:0][5:0] out_tile_lo,
  output logic [3:0][5:0] out_tile_hi,

  output logic [2:0] ev_dropped
);

  // one axis: tile range and whether the range misses the region
  function automatic logic [6:0] bound(input logic [15:0] low, input logic [15:2] high, input logic [6:0] origin);
    logic [13:0] first;
    logic [13:0] after;
    logic [10:0] final_tile;
    logic [2:0] tile_lo;
    logic [2:0] tile_hi;
    logic miss;

    first = 14'(low[15:3]) + 14'(low[2:0] >= 3'd5);
    after = 14'(high[15:3]) + 14'(high[2]);

    // no sample between, left of or right of the region
    miss = (first >= after) || (after <= {1'b0, origin, 6'd0}) || (first[13:6] > {1'b0, origin});

    final_tile = 11'((after - 14'd1) >> 3);
    tile_lo = (first[13:6] == {1'b0, origin}) ? first[5:3] : 3'd0;
    tile_hi = (final_tile[10:3] == {1'b0, origin}) ? final_tile[2:0] : 3'd7;

    return {miss, tile_hi, tile_lo};
  endfunction

  logic [3:0] dropped;
  logic [3:0][5:0] tile_lo;
  logic [3:0][5:0] tile_hi;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [6:0] x_range;
      logic [6:0] y_range;
      x_range = bound(in_low[r][15:0], in_high[r][15:2], in_region[6:0]);
      y_range = bound(in_low[r][31:16], in_high[r][31:18], in_region[13:7]);
      dropped[r] = in_numbered[r] && (x_range[6] || y_range[6]);
      tile_lo[r] = {y_range[2:0], x_range[2:0]};
      tile_hi[r] = {y_range[5:3], x_range[5:3]};
    end
  end

  // output register
  logic load;

  assign in_ready = !out_valid || out_ready;
  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_has <= in_numbered & ~dropped;
      out_end <= in_end;
      out_region <= in_region;
      out_tile_lo <= tile_lo;
      out_tile_hi <= tile_hi;
    end
  end

  cov_data_reg #(.WIDTH(4*96)) u_vertices (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load),
    .d(in_vertices),
    .q(out_vertices)
  );

  cov_data_reg #(.WIDTH(4*16)) u_index (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load),
    .d(in_index),
    .q(out_index)
  );

  // dropped records, counted a cycle later
  logic [3:0] dropped_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_seen <= 4'd0;
      ev_dropped <= 3'd0;
    end
    else begin
      dropped_seen <= load ? dropped : 4'd0;
      ev_dropped <= 3'(dropped_seen[0]) + 3'(dropped_seen[1]) + 3'(dropped_seen[2]) + 3'(dropped_seen[3]);
    end
  end

endmodule
