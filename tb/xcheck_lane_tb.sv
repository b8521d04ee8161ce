`timescale 1ns/1ps
// Lane control outputs never unknown after reset, from X in every register
module xcheck_lane_tb;
  localparam realtime PERIOD = 0.889ns;
  localparam int RESET_CYCLES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_batch_end = 1'b0;
  logic [95:0] in_tri = 'x;
  logic [15:0] in_index = 'x;
  logic [2:0]  in_slot = 'x;
  logic [9:0]  in_tile_x = 'x;
  logic [9:0]  in_tile_y = 'x;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  wire         out_valid;
  wire         out_batch_end;
  wire  [63:0] out_mask;
  wire  [15:0] out_index;
  wire  [2:0]  out_slot;
  wire  [1:0]  scan_out;

  cov_lane dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Monitor
  logic checking = 1'b0;
  int   checked = 0;
  int   unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({out_valid, out_batch_end})) begin
        if (unknown == 0) begin
          $display("%t: out_valid %b, out_batch_end %b", $realtime, out_valid, out_batch_end);
        end
        unknown++;
      end
    end
  end

  // Registers must start unknown, or the check proves nothing
  initial begin
    #0.1ns;
    if (!$isunknown(out_valid)) begin
      $error("xcheck: out_valid is known before the first edge");
    end
  end

  // Stimulus
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_batch_end = 1'b0;
      in_tri = 'x;
      in_index = 'x;
      in_slot = 'x;
      in_tile_x = 'x;
      in_tile_y = 'x;
    end
  endtask

  task automatic record(int index);
    @(negedge clk);
    in_valid = 1'b1;
    in_batch_end = 1'b0;
    in_tri = {$urandom, $urandom, $urandom};
    in_index = 16'(index);
    in_slot = 3'($urandom);
    in_tile_x = 10'($urandom);
    in_tile_y = 10'($urandom);
  endtask

  task automatic batch_end();
    @(negedge clk);
    in_valid = 1'b0;
    in_batch_end = 1'b1;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;

    // back-to-back records, then records with gaps
    for (int index = 0; index < 6; index++) begin
      record(index);
    end
    idle(2);
    batch_end();
    idle(12);
    for (int index = 0; index < 30; index++) begin
      if ($urandom_range(1)) begin
        record(index);
      end else begin
        idle(1);
      end
    end
    batch_end();
    batch_end();
    idle(20);

    if (unknown) begin
      $error("xcheck: a control output was unknown in %0d of %0d cycles after reset", unknown, checked);
    end else begin
      $display("xcheck: control outputs known in all %0d cycles after reset", checked);
    end
    $finish;
  end
endmodule
