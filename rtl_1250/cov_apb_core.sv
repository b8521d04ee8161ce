// Core halves of the APB handshakes: settings copy, event counters and their snapshot
module cov_apb_core
  import cov_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   core_apb_rst_n,
  input  logic                   scan_en,

  // settings handshake
  input  logic                   cfg_request,
  input  logic [39:0]            cfg_bundle,
  output logic                   cfg_acknowledge,

  // counter snapshot handshake
  input  logic                   snap_request,
  output logic                   snap_acknowledge,
  output logic [6:0][31:0]       snapshot,

  // counter clear handshake
  input  logic                   clear_request,
  output logic                   clear_acknowledge,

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

  // handshake halves are cleared by either reset
  logic handshake_clear_n;

  assign handshake_clear_n = core_rst_n & core_apb_rst_n;

  // request synchronizers
  logic cfg_request_sync;
  logic snap_request_sync;
  logic clear_request_sync;

  sync_2ff u_sync_cfg_request (
    .clk(clk),
    .clear_n(handshake_clear_n),
    .d(cfg_request),
    .q(cfg_request_sync)
  );

  sync_2ff u_sync_snap_request (
    .clk(clk),
    .clear_n(handshake_clear_n),
    .d(snap_request),
    .q(snap_request_sync)
  );

  sync_2ff u_sync_clear_request (
    .clk(clk),
    .clear_n(handshake_clear_n),
    .d(clear_request),
    .q(clear_request_sync)
  );

  logic cfg_load;
  logic snap_load;
  logic clear_now;

  assign cfg_load = cfg_request_sync ^ cfg_acknowledge;
  assign snap_load = snap_request_sync ^ snap_acknowledge;
  assign clear_now = clear_request_sync ^ clear_acknowledge;

  always_ff @(posedge clk) begin
    if (!handshake_clear_n) begin
      cfg_acknowledge <= 1'b0;
      snap_acknowledge <= 1'b0;
      clear_acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_request_sync;
      snap_acknowledge <= snap_request_sync;
      clear_acknowledge <= clear_request_sync;
      if (cfg_load) begin
        cfg_valid <= 1'b1;
      end
    end
  end

  // settings copy, loaded from the held bundle
  logic cfg_clk;

  clock_gate u_gate_cfg (
    .clk(clk),
    .enable(cfg_load),
    .test_en(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    {cfg_batch_limit, cfg_bin_limit, cfg_region_y, cfg_region_x, cfg_enable} <= cfg_bundle;
  end

  // event counters
  // Each event is added to its counter's low byte alone. A carry out of the
  // byte loads the upper bits from a register that already holds them plus
  // one, so no carry runs through 32 bits and every count stays exact. The
  // upper bits and their successor change only on that carry, a reset or a
  // clear, so each counter's pair of them has a clock gate of its own.
  logic [5:0][2:0] events;
  logic [5:0][7:0] counters_low;
  logic [5:0][31:0] counters;
  logic [5:0] carry;
  logic [PRIM_BITS-1:0] last_prim;

  assign events = {3'(ev_protocol), 3'(ev_stall), 3'(ev_batch), ev_dropped, ev_entries, ev_triangles};

  always_ff @(posedge clk) begin
    if (!core_rst_n || clear_now) begin
      counters_low <= '0;
      last_prim <= '0;
    end else begin
      for (int n = 0; n < 6; n++) begin
        counters_low[n] <= counters_low[n] + 8'(events[n]);
      end
      if (ev_prim_valid) begin
        last_prim <= ev_prim;
      end
    end
  end

  for (genvar n = 0; n < 6; n++) begin : g_counter
    logic upper_clk;
    logic [23:0] upper;
    logic [23:0] upper_next;

    assign carry[n] = ({1'b0, counters_low[n]} + 9'(events[n])) > 9'd255;

    clock_gate u_gate_upper (
      .clk(clk),
      .enable(!core_rst_n || clear_now || carry[n]),
      .test_en(scan_en),
      .gated_clk(upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      if (!core_rst_n || clear_now) begin
        upper <= '0;
        upper_next <= 24'd1;
      end else begin
        upper <= upper_next;
        upper_next <= upper_next + 24'd1;
      end
    end

    assign counters[n] = {upper, counters_low[n]};
  end

  // snapshot, held for the APB side until the next request
  logic snap_clk;

  clock_gate u_gate_snapshot (
    .clk(clk),
    .enable(snap_load),
    .test_en(scan_en),
    .gated_clk(snap_clk)
  );

  logic [5:0][31:0] snapshot_counters;
  logic [PRIM_BITS-1:0] snapshot_prim;

  always_ff @(posedge snap_clk) begin
    snapshot_counters <= counters;
    snapshot_prim <= last_prim;
  end

  assign snapshot = {{(32 - PRIM_BITS){1'b0}}, snapshot_prim, snapshot_counters};

endmodule
