// APB block: registers on pclk, counters and settings copy on clk
module cov_apb
  import cov_pkg::*;
(
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   core_rst_n,
  input  logic                   core_apb_rst_n,
  input  logic                   apb_rst_n,
  input  logic                   apb_core_rst_n,
  input  logic                   scan_en,

  // APB
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // settings to the front end
  output logic                   cfg_valid,
  output logic                   cfg_enable,
  output logic [REGION_BITS-1:0] cfg_region_x,
  output logic [REGION_BITS-1:0] cfg_region_y,
  output logic [8:0]             cfg_bin_limit,
  output logic [15:0]            cfg_batch_limit,

  // events from the front end
  input  logic [2:0]             ev_triangles,
  input  logic [2:0]             ev_entries,
  input  logic [2:0]             ev_dropped,
  input  logic                   ev_batch,
  input  logic                   ev_stall,
  input  logic [1:0]             ev_protocol,
  input  logic                   ev_prim_valid,
  input  logic [PRIM_BITS-1:0]   ev_prim
);

  logic cfg_request;
  logic [39:0] cfg_bundle;
  logic cfg_acknowledge;
  logic snap_request;
  logic snap_acknowledge;
  logic [6:0][31:0] snapshot;
  logic clear_request;
  logic clear_acknowledge;

  cov_apb_regs u_regs (
    .pclk(pclk),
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
    .cfg_request(cfg_request),
    .cfg_bundle(cfg_bundle),
    .cfg_acknowledge(cfg_acknowledge),
    .snap_request(snap_request),
    .snap_acknowledge(snap_acknowledge),
    .snapshot(snapshot),
    .clear_request(clear_request),
    .clear_acknowledge(clear_acknowledge)
  );

  cov_apb_core u_core (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_apb_rst_n(core_apb_rst_n),
    .scan_en(scan_en),
    .cfg_request(cfg_request),
    .cfg_bundle(cfg_bundle),
    .cfg_acknowledge(cfg_acknowledge),
    .snap_request(snap_request),
    .snap_acknowledge(snap_acknowledge),
    .snapshot(snapshot),
    .clear_request(clear_request),
    .clear_acknowledge(clear_acknowledge),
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

endmodule
