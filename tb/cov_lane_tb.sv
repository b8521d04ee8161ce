// Self-checking testbench of one coverage lane
`timescale 1ns/1ps

module cov_lane_tb;
  import cov_pkg::*;

  localparam int STIM_LINES = 32768;
  localparam int EXPECT_LINES = 32768;
  localparam int MAX_LATENCY = 13;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_RECORD = 8'h01;
  localparam logic [7:0] OP_BATCH_END = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_MARK = 8'h04;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_batch_end = 1'b0;
  logic [95:0] in_tri = '0;
  logic [15:0] in_index = '0;
  logic [2:0] in_slot = '0;
  logic [9:0] in_tile_x = '0;
  logic [9:0] in_tile_y = '0;
  logic out_valid;
  logic out_batch_end;
  logic [63:0] out_mask;
  logic [15:0] out_index;
  logic [2:0] out_slot;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  cov_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_batch_end(in_batch_end),
    .in_tri(in_tri),
    .in_index(in_index),
    .in_slot(in_slot),
    .in_tile_x(in_tile_x),
    .in_tile_y(in_tile_y),
    .out_valid(out_valid),
    .out_batch_end(out_batch_end),
    .out_mask(out_mask),
    .out_index(out_index),
    .out_slot(out_slot),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [151:0] stim [STIM_LINES];
  logic [95:0] expect_line [EXPECT_LINES];
  int stim_count;
  int expect_count;

  // run state
  string case_name;
  string test_name;
  real period_ns;
  int errors = 0;
  string first_error;
  longint cycle = 0;
  bit armed = 1'b0;
  bit running = 1'b0;
  int out_events;
  int compare_limit;
  int latency;
  int in_cycle [$];
  logic rst_n_sampled;
  logic [63:0] last_mask;
  logic [15:0] last_index;
  logic [2:0] last_slot;
  int unsigned random_state;

  // marks: the time of the edge that takes the record after each mark
  bit mark_armed [2];
  bit mark_driven [2];
  bit mark_seen [2];
  realtime mark_time [2];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (mark_seen[0] && mark_seen[1]) begin
      $display("FIGURE window_start_ns %0.3f", mark_time[0]);
      $display("FIGURE window_end_ns %0.3f", mark_time[1]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $error("lane bench failed");
    end
    $finish;
  endtask

  // clock
  initial begin
    int period_ps;
    int high_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid === 1'b1)
      for (int id = 0; id < 2; id++)
        if (mark_driven[id]) begin
          mark_driven[id] = 1'b0;
          mark_seen[id] = 1'b1;
          mark_time[id] = $realtime;
        end
  end

  // watchdog
  initial begin
    #500us;
    fail("watchdog expired");
    finish_run();
  end

  // output checks, sampled mid-cycle where nothing moves
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({out_valid, out_batch_end}))
        fail("out_valid or out_batch_end unknown after reset");
      if (rst_n_sampled === 1'b0 && (out_valid !== 1'b0 || out_batch_end !== 1'b0))
        fail("out_valid or out_batch_end high during reset");
      if (out_valid === 1'b1 && out_batch_end === 1'b1)
        fail("out_valid and out_batch_end in one cycle");
      if (out_valid !== 1'b1 &&
          (out_mask !== last_mask || out_index !== last_index || out_slot !== last_slot))
        fail($sformatf("out_mask/out_index/out_slot moved while out_valid low: %h %h %h -> %h %h %h",
                       last_mask, last_index, last_slot, out_mask, out_index, out_slot));
      if (out_valid === 1'b1 || out_batch_end === 1'b1)
        check_event();
      if (running && in_valid === 1'b1 || running && in_batch_end === 1'b1)
        in_cycle.push_back(int'(cycle) + 1);
    end
    last_mask <= out_mask;
    last_index <= out_index;
    last_slot <= out_slot;
    rst_n_sampled <= rst_n;
  end

  task automatic check_event();
    logic [95:0] line;
    int started;
    int measured;
    if (in_cycle.size() == 0) begin
      fail("output event without an input");
      return;
    end
    started = in_cycle.pop_front();
    measured = int'(cycle) - started;
    if (latency < 0) begin
      latency = measured;
      $display("FIGURE lane_latency %0d", latency);
      if (latency > MAX_LATENCY)
        fail($sformatf("latency %0d above %0d", latency, MAX_LATENCY));
      if (latency != LANE_LATENCY)
        fail($sformatf("latency %0d differs from LANE_LATENCY %0d", latency, LANE_LATENCY));
    end else if (measured != latency) begin
      fail($sformatf("latency %0d, first event had %0d", measured, latency));
    end
    if (out_events >= compare_limit) begin
      out_events++;
      return;
    end
    if (out_events >= expect_count) begin
      fail($sformatf("extra output event %0d", out_events));
      out_events++;
      return;
    end
    line = expect_line[out_events];
    if (line[95:88] == 8'h02) begin
      if (out_batch_end !== 1'b1)
        fail($sformatf("event %0d: expected batch end, got record index %h mask %h", out_events,
                       out_index, out_mask));
    end else begin
      if (out_valid !== 1'b1)
        fail($sformatf("event %0d: expected record %h, got batch end", out_events, line[79:64]));
      else if (out_mask !== line[63:0] || out_index !== line[79:64] || out_slot !== line[82:80])
        fail($sformatf("event %0d: got mask %h index %h slot %0d, expected mask %h index %h slot %0d",
                       out_events, out_mask, out_index, out_slot, line[63:0], line[79:64],
                       line[82:80]));
    end
    out_events++;
  endtask

  // drive one stimulus line per cycle, shortly after the edge
  task automatic drive_line(input logic [151:0] line);
    @(posedge clk);
    #(0.1ns);
    in_valid = line[151:144] == OP_RECORD;
    in_batch_end = line[151:144] == OP_BATCH_END;
    if (line[151:144] == OP_RECORD) begin
      for (int id = 0; id < 2; id++)
        if (mark_armed[id]) begin
          mark_armed[id] = 1'b0;
          mark_driven[id] = 1'b1;
        end
      in_tri = line[95:0];
      in_index = line[111:96];
      in_slot = line[114:112];
      in_tile_x = line[129:120];
      in_tile_y = line[139:130];
    end
  endtask

  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(0.1ns);
      in_valid = 1'b0;
      in_batch_end = 1'b0;
      in_tri = {next_random(), next_random(), next_random()};
      in_index = next_random();
      in_slot = next_random();
    end
  endtask

  task automatic run_lines(input int first, input int stop);
    running = 1'b1;
    for (int n = first; n < stop; n++)
      if (stim[n][151:144] == OP_MARK)
        mark_armed[stim[n][0]] = 1'b1;
      else
        drive_line(stim[n]);
    drive_idle(1);
    running = 1'b0;
  endtask

  task automatic wait_events(input int count);
    int quiet;
    quiet = 0;
    while (out_events < count && quiet < MAX_LATENCY + 8) begin
      @(posedge clk);
      quiet++;
    end
    if (out_events < count)
      fail($sformatf("%0d output events missing", count - out_events));
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    #(0.1ns);
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_batch_end = 1'b0;
    drive_idle(cycles);
    @(posedge clk);
    #(0.1ns);
    rst_n = 1'b1;
  endtask

  task automatic load_case();
    string stim_file;
    string expect_file;
    stim_file = {"tests/cases/lane/", case_name, ".stim.hex"};
    expect_file = {"tests/cases/lane/", case_name, ".expect.hex"};
    for (int n = 0; n < STIM_LINES; n++)
      stim[n] = '0;
    for (int n = 0; n < EXPECT_LINES; n++)
      expect_line[n] = '0;
    stim[0][151:144] = 8'hff;
    expect_line[0][95:88] = 8'hff;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expect_line);
    if (stim[0][151:144] == 8'hff || expect_line[0][95:88] == 8'hff) begin
      fail({"case files missing for ", case_name});
      finish_run();
    end
    stim_count = 0;
    while (stim_count < STIM_LINES && stim[stim_count][151:144] != OP_END)
      stim_count++;
    expect_count = 0;
    while (expect_count < EXPECT_LINES && expect_line[expect_count][95:88] != 8'h00)
      expect_count++;
    $display("case %s: %0d stimulus lines, %0d expected events", case_name, stim_count,
             expect_count);
  endtask

  // whole case from a clean lane
  task automatic test_case();
    run_lines(0, stim_count);
    wait_events(expect_count);
    drive_idle(MAX_LATENCY + 4);
  endtask

  // reset just before the first batch end, with the batch's records in flight, then replay
  task automatic test_reset();
    int cut;
    int taken;
    cut = 0;
    while (cut < stim_count && stim[cut][151:144] != OP_BATCH_END)
      cut++;
    if (cut == stim_count)
      cut = stim_count / 2;
    run_lines(0, cut);

    // events that leave before the reset edge are still checked against the case
    compare_limit = out_events + MAX_LATENCY + 2;
    apply_reset(MAX_LATENCY + 3);
    in_cycle.delete();
    taken = out_events;
    drive_idle(MAX_LATENCY + 4);
    if (out_events != taken)
      fail("output events after reset without input");

    $display("reset after line %0d with %0d events out, replaying", cut, taken);
    out_events = 0;
    compare_limit = EXPECT_LINES;
    test_case();
  endtask

  initial begin
    errors = 0;
    first_error = "";
    cycle = 0;
    armed = 1'b0;
    running = 1'b0;
    out_events = 0;
    compare_limit = EXPECT_LINES;
    latency = -1;
    random_state = 32'h1234_5679;
    case_name = "windings";
    test_name = "case";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    load_case();

    rst_n = 1'b0;
    drive_idle(4);
    armed = 1'b1;
    @(posedge clk);
    #(0.1ns);
    rst_n = 1'b1;

    if (test_name == "reset")
      test_reset();
    else
      test_case();

    if (out_events != expect_count)
      fail($sformatf("%0d output events, %0d expected", out_events, expect_count));
    if (mark_armed[0] || mark_armed[1] || mark_driven[0] || mark_driven[1])
      fail("a mark of the case reached no record");
    finish_run();
  end

endmodule
