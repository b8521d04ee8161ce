`timescale 1ns/1ps
// Control outputs of the top never unknown after reset, from X in every register
module xcheck_engine_tb;
  localparam realtime CLK_PERIOD = 0.889ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime RESET_TIME = 60ns;
  localparam int REGION_BEATS = 256;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] tri_data = 'x;
  logic         tri_valid = 1'b0;
  wire          tri_ready;
  wire  [255:0] cov_data;
  wire          cov_valid;
  logic         cov_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = 'x;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'bx;
  logic [31:0]  pwdata = 'x;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  wire  [20:0]  scan_out;

  cov_engine dut (.*);

  // Clocks, pclk at an odd phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.7ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Monitors, from the end of reset on
  logic checking = 1'b0;
  int   checked = 0;
  int   unknown = 0;

  task automatic report(string what);
    if (unknown == 0) begin
      $display("%t: %s", $realtime, what);
    end
    unknown++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({tri_ready, cov_valid})) begin
        report($sformatf("tri_ready %b, cov_valid %b", tri_ready, cov_valid));
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      checked++;
      if ($isunknown({pready, pslverr})) begin
        report($sformatf("pready %b, pslverr %b", pready, pslverr));
      end
      if (psel && penable && pready === 1'b1 && !pwrite && $isunknown(prdata)) begin
        report($sformatf("prdata %h in a read from %h", prdata, paddr));
      end
    end
  end

  // Registers must start unknown, or the check proves nothing
  initial begin
    #0.1ns;
    if (!$isunknown({tri_ready, pready})) begin
      $error("xcheck: tri_ready and pready are known before the first edge");
    end
  end

  // APB
  int timeouts = 0;

  task automatic apb(logic write, logic [11:0] address, logic [31:0] data = '0);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited < 64) begin
      @(negedge pclk);
      waited++;
    end
    if (pready !== 1'b1) begin
      $display("%t: no pready for the access to %h", $realtime, address);
      timeouts++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  // One beat: a small triangle at the region origin that ends its batch
  task automatic beat();
    int waited = 0;
    @(negedge clk);
    tri_data = '0;
    tri_data[15:0] = 16'd0;
    tri_data[31:16] = 16'd0;
    tri_data[47:32] = 16'd128;
    tri_data[63:48] = 16'd0;
    tri_data[79:64] = 16'd0;
    tri_data[95:80] = 16'd128;
    tri_data[119:96] = 24'd1;
    tri_data[120] = 1'b1;
    tri_data[121] = 1'b1;
    tri_valid = 1'b1;
    while (tri_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (tri_ready !== 1'b1) begin
      $display("%t: the beat was never taken", $realtime);
      timeouts++;
    end
    @(negedge clk);
    tri_valid = 1'b0;
    tri_data = 'x;
  endtask

  // cov_ready for the next edge, and the beats that edge takes
  logic random_ready = 1'b0;
  int   beats_out = 0;

  always @(negedge clk) begin
    cov_ready = random_ready ? $urandom_range(3) != 0 : 1'b1;
    if (cov_valid === 1'b1 && cov_ready) begin
      beats_out++;
    end
  end

  initial begin
    fork
      begin
        #(RESET_TIME);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(RESET_TIME);
        @(negedge pclk);
        presetn = 1'b1;
        checking = 1'b1;
      end
    join

    // settings and counters at once, an unlisted address, then the reset
    // values again
    apb(1'b0, 12'h000);
    apb(1'b1, 12'h004, 32'h0);
    apb(1'b0, 12'h004);
    apb(1'b0, 12'h020);
    apb(1'b0, 12'h100);
    apb(1'b0, 12'h038);

    // a batch of one triangle and its region, with cov_ready toggling
    random_ready = 1'b1;
    beat();
    for (int cycle = 0; cycle < 4 * REGION_BEATS && beats_out < REGION_BEATS; cycle++) begin
      @(negedge clk);
    end
    random_ready = 1'b0;
    apb(1'b0, 12'h020);
    apb(1'b0, 12'h024);
    apb(1'b1, 12'h000, 32'h3);
    repeat (20) @(negedge pclk);

    if (unknown || timeouts) begin
      $error("xcheck: a control output was unknown %0d times in %0d samples after reset, %0d timeouts",
             unknown, checked, timeouts);
    end else begin
      $display("xcheck: control outputs known in all %0d samples after reset, %0d beats out",
               checked, beats_out);
    end
    $finish;
  end
endmodule
