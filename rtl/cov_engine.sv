// Coverage engine top: front end, eight lane slices, drain, APB block and resets
module cov_engine
  import cov_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // microtriangles
  input  logic [511:0] tri_data,
  input  logic         tri_valid,
  output logic         tri_ready,

  // coverage
  output logic [255:0] cov_data,
  output logic         cov_valid,
  input  logic         cov_ready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // resets
  logic port_rst_n;
  logic core_rst_n;
  logic core_apb_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;

  cov_reset u_reset (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .core_rst_n(core_rst_n),
    .core_apb_rst_n(core_apb_rst_n),
    .apb_rst_n(apb_rst_n),
    .apb_core_rst_n(apb_core_rst_n)
  );

  // settings and events
  logic cfg_valid;
  logic cfg_enable;
  logic [REGION_BITS-1:0] cfg_region_x;
  logic [REGION_BITS-1:0] cfg_region_y;
  logic [8:0] cfg_bin_limit;
  logic [15:0] cfg_batch_limit;
  logic [2:0] ev_triangles;
  logic [2:0] ev_entries;
  logic [2:0] ev_dropped;
  logic ev_batch;
  logic ev_stall;
  logic [1:0] ev_protocol;
  logic ev_prim_valid;
  logic [PRIM_BITS-1:0] ev_prim;

  cov_apb u_apb (
    .clk(clk),
    .pclk(pclk),
    .core_rst_n(core_rst_n),
    .core_apb_rst_n(core_apb_rst_n),
    .apb_rst_n(apb_rst_n),
    .apb_core_rst_n(apb_core_rst_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_region_x(cfg_region_x),
    .cfg_region_y(cfg_region_y),
    .cfg_bin_limit(cfg_bin_limit),
    .cfg_batch_limit(cfg_batch_limit),
    .ev_triangles(ev_triangles),
    .ev_entries(ev_entries),
    .ev_dropped(ev_dropped),
    .ev_batch(ev_batch),
    .ev_stall(ev_stall),
    .ev_protocol(ev_protocol),
    .ev_prim_valid(ev_prim_valid),
    .ev_prim(ev_prim)
  );

  // front end
  logic [7:0] lane_valid;
  logic [7:0] lane_batch_end;
  logic [7:0][VERTEX_BITS-1:0] lane_tri;
  logic [7:0][INDEX_BITS-1:0] lane_index;
  logic [7:0][SLOT_BITS-1:0] lane_slot;
  logic [7:0][TILE_BITS-1:0] lane_tile_x;
  logic [7:0][TILE_BITS-1:0] lane_tile_y;
  logic [7:0] credit_return;
  logic drain_done;

  cov_frontend u_frontend (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .tri_data(tri_data),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_region_x(cfg_region_x),
    .cfg_region_y(cfg_region_y),
    .cfg_bin_limit(cfg_bin_limit),
    .cfg_batch_limit(cfg_batch_limit),
    .ev_triangles(ev_triangles),
    .ev_entries(ev_entries),
    .ev_dropped(ev_dropped),
    .ev_batch(ev_batch),
    .ev_stall(ev_stall),
    .ev_protocol(ev_protocol),
    .ev_prim_valid(ev_prim_valid),
    .ev_prim(ev_prim),
    .lane_valid(lane_valid),
    .lane_batch_end(lane_batch_end),
    .lane_tri(lane_tri),
    .lane_index(lane_index),
    .lane_slot(lane_slot),
    .lane_tile_x(lane_tile_x),
    .lane_tile_y(lane_tile_y),
    .credit_return(credit_return),
    .drain_done(drain_done)
  );

  // lane slices: lane, merge and bank
  logic [7:0] batch_done;
  logic drain_start;
  logic [7:0] read_request;
  logic [7:0][6:0] read_address;
  logic [7:0] read_valid;
  logic [7:0] read_written;
  logic [7:0][63:0] read_data;

  for (genvar i = 0; i < 8; i++) begin : g_slice
    logic out_valid;
    logic out_batch_end;
    logic [63:0] out_mask;
    logic [INDEX_BITS-1:0] out_index;
    logic [SLOT_BITS-1:0] out_slot;
    logic bank_read_enable;
    logic [6:0] bank_read_address;
    logic [63:0] bank_read_data;
    logic bank_write_enable;
    logic [6:0] bank_write_address;
    logic [63:0] bank_write_data;
    logic [63:0] bank_write_mask;

    cov_lane u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_valid(lane_valid[i]),
      .in_batch_end(lane_batch_end[i]),
      .in_tri(lane_tri[i]),
      .in_index(lane_index[i]),
      .in_slot(lane_slot[i]),
      .in_tile_x(lane_tile_x[i]),
      .in_tile_y(lane_tile_y[i]),
      .out_valid(out_valid),
      .out_batch_end(out_batch_end),
      .out_mask(out_mask),
      .out_index(out_index),
      .out_slot(out_slot),
      .scan_en(scan_en),
      .scan_in(scan_in[2 * i +: 2]),
      .scan_out(scan_out[2 * i +: 2])
    );

    cov_merge u_merge (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .lane_valid(out_valid),
      .lane_batch_end(out_batch_end),
      .lane_mask(out_mask),
      .lane_index(out_index),
      .lane_slot(out_slot),
      .credit_return(credit_return[i]),
      .batch_done(batch_done[i]),
      .drain_start(drain_start),
      .read_request(read_request[i]),
      .read_address(read_address[i]),
      .read_valid(read_valid[i]),
      .read_written(read_written[i]),
      .read_data(read_data[i]),
      .bank_read_enable(bank_read_enable),
      .bank_read_address(bank_read_address),
      .bank_read_data(bank_read_data),
      .bank_write_enable(bank_write_enable),
      .bank_write_address(bank_write_address),
      .bank_write_data(bank_write_data),
      .bank_write_mask(bank_write_mask)
    );

    cov_bank u_bank (
      .clk(clk),
      .read_enable(bank_read_enable),
      .read_address(bank_read_address),
      .read_data(bank_read_data),
      .write_enable(bank_write_enable),
      .write_address(bank_write_address),
      .write_data(bank_write_data),
      .write_mask(bank_write_mask)
    );
  end

  // drain
  cov_drain u_drain (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .lane_done(batch_done),
    .drain_start(drain_start),
    .drain_done(drain_done),
    .read_request(read_request),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_written(read_written),
    .read_data(read_data),
    .cov_data(cov_data),
    .cov_valid(cov_valid),
    .cov_ready(cov_ready)
  );

  // the top's own chains are stitched after placement
  assign scan_out[20:16] = 5'd0;

endmodule
