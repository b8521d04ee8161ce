// APB registers and the APB halves of the settings, snapshot and clear handshakes
//
// Settings live here and are sent to the core as one held bundle with a
// request toggle, after either reset and after every write. Counter reads and
// CLEAR toggle their own request and wait for the core's acknowledge; they
// complete with PSLVERR while the core is in reset. PREADY, PSLVERR and PRDATA
// all leave registers, so an access phase starts one cycle after we see PSEL.
module cov_apb_regs
  import cov_pkg::*;
(
  input  logic                 pclk,
  input  logic                 apb_rst_n,
  input  logic                 apb_core_rst_n,
  input  logic                 scan_en,

  // APB
  input  logic [11:0]          paddr,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // settings handshake
  output logic                 cfg_request,
  output logic [39:0]          cfg_bundle,
  input  logic                 cfg_acknowledge,

  // counter snapshot handshake
  output logic                 snap_request,
  input  logic                 snap_acknowledge,
  input  logic [6:0][31:0]     snapshot,

  // counter clear handshake
  output logic                 clear_request,
  input  logic                 clear_acknowledge
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_REGION = 10'h001;
  localparam logic [9:0] WORD_BIN_LIMIT = 10'h002;
  localparam logic [9:0] WORD_BATCH_LIMIT = 10'h003;
  localparam logic [9:0] WORD_REVISION = 10'h00f;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SNAPSHOT,
    WAIT_CLEAR
  } state_t;

  // handshake halves are cleared by either reset
  logic handshake_clear_n;

  assign handshake_clear_n = apb_rst_n & apb_core_rst_n;

  // acknowledge synchronizers
  logic cfg_ack_sync;
  logic snap_ack_sync;
  logic clear_ack_sync;

  sync_2ff u_sync_cfg_ack (
    .clk(pclk),
    .clear_n(handshake_clear_n),
    .d(cfg_acknowledge),
    .q(cfg_ack_sync)
  );

  sync_2ff u_sync_snap_ack (
    .clk(pclk),
    .clear_n(handshake_clear_n),
    .d(snap_acknowledge),
    .q(snap_ack_sync)
  );

  sync_2ff u_sync_clear_ack (
    .clk(pclk),
    .clear_n(handshake_clear_n),
    .d(clear_acknowledge),
    .q(clear_ack_sync)
  );

  // settings
  logic enable;
  logic [REGION_BITS-1:0] region_x;
  logic [REGION_BITS-1:0] region_y;
  logic [8:0] bin_limit;
  logic [15:0] batch_limit;

  // revision code from tie cells
  logic [31:0] revision;

  cov_revision u_revision (
    .code(revision)
  );

  // access decode
  logic [9:0] word;
  logic is_counter;
  logic [2:0] counter_select;
  logic clear_write;
  logic setting_write;
  logic access_error;
  logic [31:0] setting_value;

  assign word = paddr[11:2];
  assign is_counter = (word[9:3] == 7'h01) && (word[2:0] != 3'd7);
  assign counter_select = word[2:0];
  assign clear_write = pwrite && word == WORD_CTRL && pwdata[1];

  always_comb begin
    access_error = 1'b0;
    setting_write = 1'b0;
    setting_value = '0;
    case (word)
      WORD_CTRL: begin
        setting_value = {31'd0, enable};
        setting_write = pwrite & ~pwdata[1];
      end
      WORD_REGION: begin
        setting_value = {9'd0, region_y, 9'd0, region_x};
        setting_write = pwrite;
      end
      WORD_BIN_LIMIT: begin
        setting_value = {23'd0, bin_limit};
        setting_write = pwrite;
        access_error = pwrite && (pwdata == 32'd0 || pwdata > 32'd256);
      end
      WORD_BATCH_LIMIT: begin
        setting_value = {16'd0, batch_limit};
        setting_write = pwrite;
        access_error = pwrite && (pwdata == 32'd0 || pwdata > 32'd65535);
      end
      WORD_REVISION: begin
        setting_value = revision;
        access_error = pwrite;
      end
      default: begin
        access_error = ~is_counter | pwrite;
      end
    endcase
  end

  // access state
  state_t state;
  logic start;
  logic core_access;
  logic core_in_reset;
  logic respond;
  logic respond_error;
  logic [31:0] respond_data;
  logic apply_setting;
  logic apply_enable;
  logic pending_enable;

  assign start = psel & ~pready & (state == IDLE);
  assign core_access = (is_counter & ~pwrite) | clear_write;
  assign core_in_reset = ~apb_core_rst_n;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    apply_setting = 1'b0;
    apply_enable = 1'b0;
    case (state)
      IDLE: begin
        if (start && !(core_access && !core_in_reset)) begin
          respond = 1'b1;
          respond_error = access_error | core_access;
          respond_data = (access_error | core_access | pwrite) ? 32'd0 : setting_value;
          apply_setting = setting_write & ~access_error;
        end
      end
      WAIT_SNAPSHOT: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (snap_ack_sync == snap_request) begin
          respond = 1'b1;
          for (int k = 0; k < 7; k++) begin
            if (counter_select == 3'(k)) begin
              respond_data = snapshot[k];
            end
          end
        end
      end
      WAIT_CLEAR: begin
        if (core_in_reset) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (clear_ack_sync == clear_request) begin
          respond = 1'b1;
          apply_enable = 1'b1;
        end
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= respond | (pready & ~(psel & penable));
      if (respond) begin
        pslverr <= respond_error;
      end
      if (respond) begin
        state <= IDLE;
      end else if (start && core_access) begin
        state <= clear_write ? WAIT_CLEAR : WAIT_SNAPSHOT;
      end
    end
  end

  // read data, qualified by the acknowledge when it comes from the core
  logic read_clk;

  clock_gate u_gate_read (
    .clk(pclk),
    .enable(respond),
    .test_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    prdata <= respond_data;
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      pending_enable <= pwdata[0];
    end
  end

  // setting registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      enable <= 1'b1;
      region_x <= '0;
      region_y <= '0;
      bin_limit <= 9'd256;
      batch_limit <= 16'hffff;
    end else if (apply_setting) begin
      case (word)
        WORD_CTRL: begin
          enable <= pwdata[0];
        end
        WORD_REGION: begin
          region_x <= pwdata[REGION_BITS-1:0];
          region_y <= pwdata[16 +: REGION_BITS];
        end
        WORD_BIN_LIMIT: begin
          bin_limit <= pwdata[8:0];
        end
        WORD_BATCH_LIMIT: begin
          batch_limit <= pwdata[15:0];
        end
        default: begin
          enable <= enable;
        end
      endcase
    end else if (apply_enable) begin
      enable <= pending_enable;
    end
  end

  // settings handshake: one bundle in flight, resent after every change
  logic resend;
  logic send;
  logic bundle_clk;

  assign send = resend & (cfg_request == cfg_ack_sync);

  always_ff @(posedge pclk) begin
    if (!handshake_clear_n) begin
      cfg_request <= 1'b0;
      resend <= 1'b1;
    end else begin
      if (send) begin
        cfg_request <= ~cfg_request;
      end
      resend <= apply_setting | apply_enable | (resend & ~send);
    end
  end

  clock_gate u_gate_bundle (
    .clk(pclk),
    .enable(send),
    .test_en(scan_en),
    .gated_clk(bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    cfg_bundle <= {batch_limit, bin_limit, region_y, region_x, enable};
  end

  // snapshot and clear requests
  always_ff @(posedge pclk) begin
    if (!handshake_clear_n) begin
      snap_request <= 1'b0;
      clear_request <= 1'b0;
    end else if (state == IDLE && start && core_access) begin
      if (clear_write) begin
        clear_request <= ~clear_request;
      end else begin
        snap_request <= ~snap_request;
      end
    end
  end

endmodule
