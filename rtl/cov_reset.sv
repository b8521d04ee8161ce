// Reset synchronizers of both clock domains, with the test-mode bypass
//
// Each port reset goes through a two-flop synchronizer in its own domain and
// in the other one. The core reset comes out twice: port_rst_n clears the
// handshake outputs first, and one flop later core_rst_n clears the rest.
// The synchronizers take no clear of their own, so they assert and release
// on an edge of their clock.
module cov_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,

  // core domain
  output logic port_rst_n,
  output logic core_rst_n,
  output logic core_apb_rst_n,

  // APB domain
  output logic apb_rst_n,
  output logic apb_core_rst_n
);

  logic port_sync;
  logic core_apb_sync;
  logic apb_sync;
  logic apb_core_sync;
  logic core_delay;

  // core domain
  sync_2ff u_sync_core_reset (
    .clk(clk),
    .clear_n(1'b1),
    .d(rst_n),
    .q(port_sync)
  );

  sync_2ff u_sync_core_apb_reset (
    .clk(clk),
    .clear_n(1'b1),
    .d(presetn),
    .q(core_apb_sync)
  );

  always_ff @(posedge clk) begin
    core_delay <= port_sync;
  end

  // APB domain
  sync_2ff u_sync_apb_reset (
    .clk(pclk),
    .clear_n(1'b1),
    .d(presetn),
    .q(apb_sync)
  );

  sync_2ff u_sync_apb_core_reset (
    .clk(pclk),
    .clear_n(1'b1),
    .d(rst_n),
    .q(apb_core_sync)
  );

  // test bypass
  reset_bypass u_bypass_port (
    .test_mode(test_mode),
    .bypass_n(rst_n),
    .synced_n(port_sync),
    .reset_n(port_rst_n)
  );

  reset_bypass u_bypass_core (
    .test_mode(test_mode),
    .bypass_n(rst_n),
    .synced_n(core_delay),
    .reset_n(core_rst_n)
  );

  reset_bypass u_bypass_core_apb (
    .test_mode(test_mode),
    .bypass_n(presetn),
    .synced_n(core_apb_sync),
    .reset_n(core_apb_rst_n)
  );

  reset_bypass u_bypass_apb (
    .test_mode(test_mode),
    .bypass_n(presetn),
    .synced_n(apb_sync),
    .reset_n(apb_rst_n)
  );

  reset_bypass u_bypass_apb_core (
    .test_mode(test_mode),
    .bypass_n(rst_n),
    .synced_n(apb_core_sync),
    .reset_n(apb_core_rst_n)
  );

endmodule
