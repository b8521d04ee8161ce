// Self-checking testbench of the coverage engine
`timescale 1ns/1ps

module cov_engine_tb;

  localparam int STIM_LINES = 16384;
  localparam int MAX_BEATS = 32768;
  localparam int EXPECT_LINES = 65536;
  localparam int REGION_BEATS = 256;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int QUIET_CYCLES = 6000;
  localparam int APB_TIMEOUT = 64;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_APBW = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_MARK = 8'h04;
  localparam logic [7:0] OP_REPEAT = 8'h05;
  localparam logic [7:0] OP_APBW_IDLE = 8'h06;
  localparam logic [7:0] OP_PRESET = 8'h07;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_REGION = 12'h004;
  localparam logic [11:0] ADDR_BIN_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_BATCH_LIMIT = 12'h00c;
  localparam logic [11:0] ADDR_TRIANGLES = 12'h020;
  localparam logic [11:0] ADDR_ENTRIES = 12'h024;
  localparam logic [11:0] ADDR_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_BATCHES = 12'h02c;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_PROTOCOL_ERRORS = 12'h034;
  localparam logic [11:0] ADDR_LAST_PRIM = 12'h038;
  localparam logic [11:0] ADDR_REVISION = 12'h03c;

  localparam logic [31:0] RESET_CTRL = 32'h1;
  localparam logic [31:0] RESET_REGION = 32'h0;
  localparam logic [31:0] RESET_BIN_LIMIT = 32'd256;
  localparam logic [31:0] RESET_BATCH_LIMIT = 32'd65535;

  // REVISION of release 1.1 (specification, APB registers): engine code 0x0C0E in [31:16],
  // major 1 in [15:8], minor 1 in [7:0]. It comes from tie cells, not from registers.
  localparam logic [31:0] REVISION = 32'h0c0e_0101;

  // cov_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_REVIEW = 3;
  localparam int READY_LOW = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [511:0] tri_data = '0;
  logic tri_valid = 1'b0;
  logic tri_ready;
  logic [255:0] cov_data;
  logic cov_valid;
  logic cov_ready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  cov_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .tri_data(tri_data),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .cov_data(cov_data),
    .cov_valid(cov_valid),
    .cov_ready(cov_ready),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [543:0] stim [STIM_LINES];
  logic [255:0] expect_beat [EXPECT_LINES];
  logic [31:0] expect_counter [6];
  int expect_total;
  int stim_length;
  string case_name;
  string test_name;

  // run state
  real period_ns;
  int period_ps;
  int high_ps;
  bit pclk_jitter;
  bit trace = 1'b0;
  int unsigned seed;
  int unsigned random_state;
  int errors = 0;
  int data_errors = 0;
  string first_error;
  longint cycle = 0;
  realtime last_rise;
  bit armed = 1'b0;
  bit apb_armed = 1'b0;

  // settings as the APB side should hold them
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_region;
  logic [31:0] shadow_bin_limit;
  logic [31:0] shadow_batch_limit;

  // stimulus bookkeeping since the last replay start
  int beats_taken;
  int triangles;
  int batches_ended;
  int protocol_errors;
  logic [23:0] last_prim;
  int open_records;
  int batch_limit;
  int open_limit;
  longint last_taken_cycle;
  int triangles_after [MAX_BEATS + 64];
  int batches_after [MAX_BEATS + 64];
  logic [23:0] prim_after [4 * MAX_BEATS + 64];

  // stimulus driver control
  bit stim_start = 1'b0;
  bit stim_busy = 1'b0;
  bit stim_abort = 1'b0;
  bit gap_mode = 1'b0;
  bit filler_mode = 1'b0;
  bit polite_mode = 1'b0;
  bit offering = 1'b0;
  int ready_mode = READY_LOW;

  // marks
  longint mark_cycle [16];
  realtime mark_time [16];
  int mark_beats [16];
  bit mark_armed [16];
  bit mark_seen [16];

  // output monitor
  int out_count = 0;
  bit probe_active;
  logic [255:0] probe_beat;
  longint region_first_cycle;
  int region_drain_max;
  bit held_offer = 1'b0;
  logic [255:0] held_data;

  // input monitor
  int stall_loose;
  int stall_strict;
  int stall_run = 0;
  int both_handshakes = 0;
  int core_low_edges = 0;
  int apb_low_edges = 0;
  int since_core_release = 0;

  // APB master; apb_waits counts the access cycles with pready low of the last access
  bit apb_busy = 1'b0;
  int apb_waits = 0;

  // resets
  real reset_length;
  realtime last_release;

  // cov_ready held low around marks 8 and 9
  bit hold_low = 1'b0;
  longint hold_until;

  // expected counters in the reset sweep
  logic [31:0] track [6];

  // random numbers, the same in every simulator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // data mismatches come in floods, so only the first few are printed
  task automatic fail(input string message, input bit data = 1'b0);
    errors++;
    if (data)
      data_errors++;
    if (errors == 1)
      first_error = message;
    if (data ? data_errors <= 20 : errors - data_errors <= 200)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $error("engine bench failed");
    end
    $finish;
  endtask

  // clocks
  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  // pclk starts at an odd phase, optionally with small random phase steps
  initial begin
    pclk_jitter = $test$plusargs("pclk_jitter");
    #(2.713ns);
    forever begin
      pclk = 1'b1;
      if (pclk_jitter)
        #((5000 + random_range(-300, 300)) * 1ps);
      else
        #(5ns);
      pclk = 1'b0;
      if (pclk_jitter)
        #((5000 + random_range(-300, 300)) * 1ps);
      else
        #(5ns);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_rise = $realtime;
    if (rst_n === 1'b0)
      core_low_edges <= core_low_edges + 1;
    else
      core_low_edges <= 0;
    if (presetn === 1'b0)
      apb_low_edges <= apb_low_edges + 1;
    else
      apb_low_edges <= 0;
    if (rst_n === 1'b1)
      since_core_release <= since_core_release + 1;
    else
      since_core_release <= 0;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // handshake outputs move only at a clk edge
  always @(tri_ready or cov_valid)
    if (armed && $realtime != last_rise)
      fail($sformatf("tri_ready or cov_valid changed away from a clk edge (%b %b)", tri_ready,
                     cov_valid));

  // clk-domain monitor, sampled mid-cycle where nothing moves
  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(tri_ready) || $isunknown(cov_valid))
        fail("tri_ready or cov_valid unknown after reset");

      // output beats
      if (rst_n === 1'b1 && held_offer) begin
        if (cov_valid !== 1'b1)
          fail($sformatf("cov_valid fell before beat %0d was taken", out_count));
        else if (cov_data !== held_data)
          fail($sformatf("cov_data of beat %0d changed before it was taken", out_count));
      end
      if (cov_valid === 1'b1 && cov_ready === 1'b1)
        take_output();
      held_offer = cov_valid === 1'b1 && cov_ready !== 1'b1;
      held_data = cov_data;

      // input stalls and reset windows
      if (rst_n === 1'b1 && tri_valid === 1'b1 && tri_ready !== 1'b1) begin
        stall_loose++;
        if (since_core_release >= 8)
          stall_strict++;
        stall_run++;
      end else begin
        stall_run = 0;
      end
      if (tri_valid === 1'b1 && tri_ready === 1'b1 && cov_valid === 1'b1 && cov_ready === 1'b1)
        both_handshakes++;
      if (core_low_edges >= 3 && (tri_ready !== 1'b0 || cov_valid !== 1'b0))
        fail($sformatf("tri_ready %b cov_valid %b, %0d edges into rst_n", tri_ready, cov_valid,
                       core_low_edges));
      if (apb_low_edges >= 4 && tri_ready !== 1'b0)
        fail($sformatf("tri_ready high %0d edges into presetn", apb_low_edges));
      if (mark_seen[0] && !mark_seen[1] && tri_ready !== 1'b1)
        fail("tri_ready low inside the balanced window (marks 0 to 1)");
      if (mark_seen[6] && !mark_seen[7] && tri_ready !== 1'b1)
        fail("tri_ready low inside the pair window (marks 6 to 7)");
    end
  end

  // one output beat, taken at the coming edge
  task automatic take_output();
    logic [255:0] expected;
    longint taken_cycle;
    taken_cycle = cycle + 1;
    if ($isunknown(cov_data))
      fail($sformatf("beat %0d has unknown bits", out_count));
    if (filler_mode) begin
      expected = filler_region_beat(out_count % REGION_BEATS);
      if (cov_data !== expected)
        fail($sformatf("filler beat %0d: got %h, expected %h", out_count, cov_data, expected),
             1'b1);
    end else if (probe_active) begin
      if (cov_data !== probe_beat)
        fail($sformatf("probe beat %0d: got %h, expected %h", out_count, cov_data, probe_beat),
             1'b1);
    end else begin
      if (out_count >= expect_total) begin
        fail($sformatf("extra output beat %0d: %h", out_count, cov_data));
      end else begin
        expected = expect_beat[out_count + 1];
        if (cov_data !== expected)
          fail($sformatf("beat %0d (region %0d row %0d pixels %0d-%0d): got %h, expected %h",
                         out_count, out_count / REGION_BEATS, (out_count % REGION_BEATS) / 8,
                         4 * (out_count % 8), 4 * (out_count % 8) + 3, cov_data, expected),
               1'b1);
      end
    end
    if (out_count % REGION_BEATS == 0)
      region_first_cycle = taken_cycle;
    if (out_count % REGION_BEATS == REGION_BEATS - 1 &&
        taken_cycle - region_first_cycle + 1 > region_drain_max)
      region_drain_max = int'(taken_cycle - region_first_cycle + 1);
    out_count++;
  endtask

  // pclk-domain monitor
  always @(negedge pclk) begin
    if (apb_armed && presetn === 1'b1 && psel === 1'b1 && penable === 1'b1) begin
      if ($isunknown(pready))
        fail("pready unknown");
      else if (pready === 1'b1 && $isunknown(pslverr))
        fail("pslverr unknown");
    end
  end

  // cov_ready patterns
  initial begin
    int run_left;
    run_left = 0;
    forever begin
      @(posedge clk);
      #(0.1ns);
      case (ready_mode)
        READY_HIGH:
          cov_ready = 1'b1;
        READY_RANDOM:
          cov_ready = next_random() % 100 < 65;
        READY_STALL: begin
          if (run_left == 0) begin
            cov_ready = !cov_ready;
            run_left = cov_ready ? random_range(1, 24) : random_range(30, 300);
          end
          run_left--;
        end
        READY_REVIEW:
          if (hold_low && (hold_until == 0 || cycle < hold_until) && stall_run < 400)
            cov_ready = 1'b0;
          else
            cov_ready = next_random() % 100 < 75;
        default:
          cov_ready = 1'b0;
      endcase
    end
  end

  // clk-domain stepping: the bench drives 0.1 ns after a rising edge
  task automatic step();
    @(posedge clk);
    #(0.1ns);
  endtask

  // bookkeeping of one taken beat, from the batch rules
  task automatic account_beat(input logic [511:0] beat, input longint taken_cycle);
    bit after_last;
    logic [127:0] record;
    last_taken_cycle = taken_cycle;
    for (int id = 0; id < 16; id++)
      if (mark_armed[id]) begin
        mark_armed[id] = 1'b0;
        mark_seen[id] = 1'b1;
        mark_cycle[id] = taken_cycle;
        mark_time[id] = $realtime;
        mark_beats[id] = beats_taken;
      end
    after_last = 1'b0;
    for (int r = 0; r < 4; r++) begin
      record = beat[128*r +: 128];
      if (after_last) begin
        if (record[120])
          protocol_errors++;
      end else begin
        if (record[120]) begin
          // BATCH_LIMIT is taken when a batch opens
          if (open_records == 0)
            open_limit = batch_limit;
          triangles++;
          open_records++;
          last_prim = record[119:96];
          prim_after[triangles] = last_prim;
        end
        if (record[121] || (record[120] && open_records >= open_limit)) begin
          batches_ended++;
          open_records = 0;
        end
        if (record[121])
          after_last = 1'b1;
      end
    end
    if (trace)
      $display("beat %0d taken at cycle %0d: %0d triangles, %0d batches, limit %0d, %0d open",
               beats_taken, taken_cycle, triangles, batches_ended, batch_limit, open_records);
    beats_taken++;
    triangles_after[beats_taken] = triangles;
    batches_after[beats_taken] = batches_ended;
  endtask

  // offer one beat and hold it until taken; ends 0.1 ns after the taking edge
  task automatic offer_beat(input logic [511:0] beat, output bit taken);
    bit ready_now;
    taken = 1'b0;

    // callers may come from pclk-timed waits; every offer starts 0.1 ns after a clk edge
    if ($realtime - last_rise < 0.09 || $realtime - last_rise > 0.11)
      step();
    if (gap_mode && next_random() % 4 == 0) begin
      tri_valid = 1'b0;
      repeat (random_range(1, 3)) step();
    end
    if (polite_mode)
      while (tri_ready !== 1'b1 && !stim_abort) begin
        tri_valid = 1'b0;
        step();
      end
    if (stim_abort)
      return;
    offering = 1'b1;
    tri_data = beat;
    tri_valid = 1'b1;
    forever begin
      @(negedge clk);
      ready_now = tri_ready === 1'b1;
      @(posedge clk);
      #(0.1ns);
      if (ready_now) begin
        taken = 1'b1;
        account_beat(beat, cycle);
        break;
      end
      if (stim_abort)
        break;
    end
    offering = 1'b0;
    if (stim_abort)
      tri_valid = 1'b0;
  endtask

  // stimulus commands
  task automatic drive_stim();
    logic [543:0] command;
    logic [511:0] payload;
    logic [511:0] previous;
    bit taken;
    previous = '0;
    for (int line = 0; line < STIM_LINES && !stim_abort; line++) begin
      command = stim[line];
      payload = command[511:0];
      if (command[543:536] != OP_BEAT && command[543:536] != OP_REPEAT)
        tri_valid = 1'b0;
      case (command[543:536])
        OP_END:
          break;
        OP_BEAT: begin
          offer_beat(payload, taken);
          previous = payload;
        end
        // the previous beat again, arg times
        OP_REPEAT:
          for (int copy = 0; copy < int'(command[535:512]) && !stim_abort; copy++)
            offer_beat(previous, taken);
        OP_APBW: begin
          if (payload[63:32] != REGION_BEATS * batches_ended)
            fail($sformatf("line %0d: case expects %0d beats before the write, the batch rules give %0d",
                           line, payload[63:32], REGION_BEATS * batches_ended));
          wait_beats(int'(payload[63:32]));
          setting_write(command[523:512], payload[31:0]);
          wait_pclk(8);
        end
        // A write as the interface's verifying bench makes it in traffic: the input idle for 64
        // cycles, then the write and 8 pclk cycles, with no wait for earlier batches' regions.
        OP_APBW_IDLE: begin
          if (cycle - last_taken_cycle < 64)
            fail($sformatf("line %0d: input idle %0d cycles before the write, 64 needed", line,
                           cycle - last_taken_cycle));
          setting_write(command[523:512], payload[31:0]);
          wait_pclk(8);
        end
        // presetn alone at the minimum length, the input idle for 64 cycles: the settings return
        // to their reset values, and the core keeps working on the batches that it holds
        OP_PRESET: begin
          if (cycle - last_taken_cycle < 64)
            fail($sformatf("line %0d: input idle %0d cycles before presetn, 64 needed", line,
                           cycle - last_taken_cycle));
          pulse_reset(1'b0, 1'b1, reset_length);
          batch_limit = int'(shadow_batch_limit);
          wait_pclk(8);
        end
        OP_IDLE:
          repeat (command[535:512]) step();
        OP_MARK: begin
          mark_armed[command[515:512]] = 1'b1;
          if (command[515:512] == 8)
            hold_low = 1'b1;
          if (command[515:512] == 9)
            hold_until = cycle + 300;
        end
        default:
          fail($sformatf("unknown stimulus command %h at line %0d", command[543:536], line));
      endcase
    end
    tri_valid = 1'b0;
  endtask

  initial begin
    #(1ps);
    forever begin
      wait (stim_start);
      stim_start = 1'b0;
      if (filler_mode)
        drive_filler();
      else
        drive_stim();
      stim_busy = 1'b0;
    end
  end

  // Filler traffic for the reset runs: long batches keep both streams busy in one cycle, which
  // the short case can't, since a bin set closes at each batch end. Record r of every beat covers
  // sample (0, 0) of tile (r % 2, r / 2), so only the batch's first beat shows.
  localparam int FILLER_BATCHES = 4;
  localparam int FILLER_BEATS = 300;

  function automatic logic [511:0] filler_beat(input bit last);
    logic [511:0] beat;
    logic [15:0] x;
    logic [15:0] y;
    beat = '0;
    for (int r = 0; r < 4; r++) begin
      x = 16'(64 * (r % 2));
      y = 16'(64 * (r / 2));
      beat[128*r +: 96] = {y + 16'd7, x + 16'd2, y + 16'd2, x + 16'd7, y + 16'd2, x + 16'd2};
      beat[128*r + 96 +: 24] = 24'(r);
      beat[128*r + 120] = 1'b1;
    end
    beat[128*3 + 121] = last;
    return beat;
  endfunction

  function automatic logic [255:0] filler_region_beat(input int beat);
    logic [255:0] words;
    words = '1;
    case (beat)
      0: words[15:0] = 16'd0;
      1: words[15:0] = 16'd1;
      32: words[15:0] = 16'd2;
      33: words[15:0] = 16'd3;
      default: ;
    endcase
    return words;
  endfunction

  task automatic drive_filler();
    bit taken;
    for (int batch = 0; batch < FILLER_BATCHES && !stim_abort; batch++)
      for (int beat = 0; beat < FILLER_BEATS && !stim_abort; beat++)
        offer_beat(filler_beat(beat == FILLER_BEATS - 1), taken);
    tri_valid = 1'b0;
  endtask

  task automatic start_stim();
    stim_abort = 1'b0;
    stim_busy = 1'b1;
    stim_start = 1'b1;
  endtask

  task automatic abort_stim();
    stim_abort = 1'b1;
    while (stim_busy)
      step();
    stim_abort = 1'b0;
  endtask

  // replay start: output and stimulus counts from zero
  task automatic new_epoch();
    beats_taken = 0;
    triangles = 0;
    batches_ended = 0;
    protocol_errors = 0;
    last_prim = '0;
    open_records = 0;
    batch_limit = int'(shadow_batch_limit);
    last_taken_cycle = cycle;
    triangles_after[0] = 0;
    prim_after[0] = '0;
    batches_after[0] = 0;
    hold_low = 1'b0;
    hold_until = 0;
    out_count = 0;
    probe_active = 1'b0;
    held_offer = 1'b0;
    for (int id = 0; id < 16; id++) begin
      mark_armed[id] = 1'b0;
      mark_seen[id] = 1'b0;
    end
  endtask

  task automatic clear_stall_count();
    stall_loose = 0;
    stall_strict = 0;
  endtask

  // wait until the output holds count beats, failing when it stops moving
  task automatic wait_beats(input int count);
    longint quiet_from;
    int seen;
    seen = out_count;
    quiet_from = cycle;
    while (out_count < count) begin
      step();
      if (out_count != seen) begin
        seen = out_count;
        quiet_from = cycle;
      end
      if (cycle - quiet_from > QUIET_CYCLES) begin
        fail($sformatf("output stopped at beat %0d of %0d", out_count, count));
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // APB master: setup phase at a pclk edge, access until pready, abandoned by presetn
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data,
                            output logic error, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    if (!at_once) begin
      @(posedge pclk);
      #(1ns);
    end
    if (presetn === 1'b1) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? data : 32'(next_random());
      @(posedge pclk);
      #(1ns);
      if (presetn === 1'b1) begin
        penable = 1'b1;
        waited = 0;
        forever begin
          @(negedge pclk);
          if (presetn !== 1'b1)
            break;
          if (pready === 1'b1) begin
            completed = 1'b1;
            error = pslverr;
            read_data = prdata;
            apb_waits = waited;
            @(posedge pclk);
            #(1ns);
            break;
          end
          waited++;
          if (waited > APB_TIMEOUT) begin
            fail($sformatf("APB access to %h never completed", address));
            break;
          end
        end
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    if (completed && !write && error === 1'b1 && read_data !== '0)
      fail($sformatf("read of %h with PSLVERR returned %h", address, read_data));
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    bit completed;
    apb_access(1'b0, address, '0, 1'b0, data, error, completed);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output logic error);
    logic [31:0] unused;
    bit completed;
    apb_access(1'b1, address, data, 1'b0, unused, error, completed);
  endtask

  // 0 accepted, 1 rejected, 2 not predicted
  function automatic int write_outcome(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      10'h000: return data[31:2] == 0 ? 0 : 2;
      10'h001: return (data & 32'hff80ff80) == 0 ? 0 : 2;
      10'h002: return (data >= 1 && data <= 256) ? 0 : 1;
      10'h003: return (data >= 1 && data <= 65535) ? 0 : 1;
      default: return 1;
    endcase
  endfunction

  // a settings write as the stimulus gives it, tracked in the shadow copy
  task automatic setting_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    int outcome;
    outcome = write_outcome(address, data);
    apb_write(address, data, error);
    if (outcome != 2 && error !== (outcome == 1))
      fail($sformatf("write of %h to %h: PSLVERR %b, expected %0d", data, address, error,
                     outcome));
    if (error === 1'b0) begin
      case (address[11:2])
        10'h000: begin
          shadow_ctrl = data & 32'h1;
          if (data[1]) begin
            clear_stall_count();
            triangles = 0;
            batches_ended = 0;
            protocol_errors = 0;
            last_prim = '0;
          end
        end
        10'h001: shadow_region = data & 32'h007f007f;
        10'h002: shadow_bin_limit = data & 32'h1ff;
        10'h003: begin
          shadow_batch_limit = data & 32'hffff;
          batch_limit = int'(shadow_batch_limit);
        end
        default: ;
      endcase
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("%s: read of %h gave PSLVERR", what, address));
    else if (data !== value)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, value));
  endtask

  // REVISION completes in the access phase's first cycle without PSLVERR, whatever the
  // state of either reset's domain
  task automatic check_revision_access(input string what, input bit completed,
                                       input logic error, input logic [31:0] data);
    if (!completed)
      fail($sformatf("%s: REVISION read never completed", what));
    else if (error !== 1'b0)
      fail($sformatf("%s: REVISION read gave PSLVERR", what));
    else if (data !== REVISION)
      fail($sformatf("%s: REVISION reads %h, expected %h", what, data, REVISION));
    else if (apb_waits != 0)
      fail($sformatf("%s: REVISION read waited %0d cycles with pready low", what, apb_waits));
  endtask

  task automatic check_revision(input string what);
    logic [31:0] data;
    logic error;
    bit completed;
    apb_access(1'b0, ADDR_REVISION, '0, 1'b0, data, error, completed);
    check_revision_access(what, completed, error, data);
  endtask

  // a write to REVISION completes in the first cycle with PSLVERR; setting_write checks the
  // PSLVERR, since REVISION is no setting
  task automatic revision_write(input logic [31:0] data);
    setting_write(ADDR_REVISION, data);
    if (apb_waits != 0)
      fail($sformatf("write of %h to REVISION waited %0d cycles with pready low", data, apb_waits));
  endtask

  // the settings and REVISION
  task automatic check_settings(input string what);
    expect_read(ADDR_CTRL, shadow_ctrl, what);
    expect_read(ADDR_REGION, shadow_region, what);
    expect_read(ADDR_BIN_LIMIT, shadow_bin_limit, what);
    expect_read(ADDR_BATCH_LIMIT, shadow_batch_limit, what);
    check_revision(what);
  endtask

  task automatic reset_shadow();
    shadow_ctrl = RESET_CTRL;
    shadow_region = RESET_REGION;
    shadow_bin_limit = RESET_BIN_LIMIT;
    shadow_batch_limit = RESET_BATCH_LIMIT;
  endtask

  // write back every setting that differs from its reset value
  task automatic restore_settings();
    if (shadow_ctrl != RESET_CTRL)
      setting_write(ADDR_CTRL, RESET_CTRL);
    if (shadow_region != RESET_REGION)
      setting_write(ADDR_REGION, RESET_REGION);
    if (shadow_bin_limit != RESET_BIN_LIMIT)
      setting_write(ADDR_BIN_LIMIT, RESET_BIN_LIMIT);
    if (shadow_batch_limit != RESET_BATCH_LIMIT)
      setting_write(ADDR_BATCH_LIMIT, RESET_BATCH_LIMIT);
    wait_pclk(8);
  endtask

  task automatic clear_counters();
    logic error;
    apb_write(ADDR_CTRL, shadow_ctrl | 32'h2, error);
    if (error !== 1'b0)
      fail("CLEAR gave PSLVERR");
    clear_stall_count();
  endtask

  // the counters as one set; STALL_CYCLES is judged against the bench's own stall count
  task automatic read_counters(output logic [31:0] value [7]);
    logic error;
    for (int n = 0; n < 7; n++) begin
      apb_read(ADDR_TRIANGLES + 12'(4 * n), value[n], error);
      if (error !== 1'b0)
        fail($sformatf("counter read of %h gave PSLVERR", ADDR_TRIANGLES + 12'(4 * n)));
    end
  endtask

  task automatic check_stall(input logic [31:0] value);
    if (stall_strict > 0 && value == 0)
      fail($sformatf("STALL_CYCLES reads 0 after %0d stall cycles", stall_strict));
    if (stall_loose == 0 && value != 0)
      fail($sformatf("STALL_CYCLES reads %0d without a stall cycle", value));
  endtask

  task automatic check_counters(input logic [31:0] expected [6], input string what);
    logic [31:0] value [7];
    string names [6];
    names = '{"TRIANGLES", "ENTRIES", "DROPPED", "BATCHES", "PROTOCOL_ERRORS", "LAST_PRIM"};
    read_counters(value);
    for (int n = 0; n < 4; n++)
      if (value[n] !== expected[n])
        fail($sformatf("%s: %s reads %0d, expected %0d", what, names[n], value[n], expected[n]));
    if (value[5] !== expected[4])
      fail($sformatf("%s: PROTOCOL_ERRORS reads %0d, expected %0d", what, value[5], expected[4]));
    if (value[6] !== expected[5])
      fail($sformatf("%s: LAST_PRIM reads %h, expected %h", what, value[6], expected[5]));
    check_stall(value[4]);
  endtask

  task automatic check_counters_zero(input string what);
    logic [31:0] zero [6];
    zero = '{0, 0, 0, 0, 0, 0};
    check_counters(zero, what);
  endtask

  // case files
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int n = 0; n < STIM_LINES; n++)
      stim[n] = '0;
    stim[0][543:536] = 8'hff;
    expect_beat[0] = '1;
    for (int n = 0; n < 6; n++)
      expect_counter[n] = 'x;
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "expect.hex"}, expect_beat);
    $readmemh({folder, "counters.hex"}, expect_counter);
    if (stim[0][543:536] == 8'hff || expect_beat[0] === '1 || $isunknown(expect_counter[5])) begin
      fail({"case files missing or short in ", folder});
      finish_run();
    end
    expect_total = int'(expect_beat[0][31:0]);
    stim_length = 0;
    while (stim_length < STIM_LINES && stim[stim_length][543:536] != OP_END)
      stim_length++;
    $display("case %s: %0d commands, %0d output beats", case_name, stim_length, expect_total);
  endtask

  // whole case from its start, with every beat and counter checked
  task automatic run_case(input string what);
    new_epoch();
    start_stim();
    while (stim_busy)
      step();
    wait_beats(expect_total);
    wait_cycles(64);
    if (out_count != expect_total)
      fail($sformatf("%s: %0d output beats, %0d expected", what, out_count, expect_total));
    if (out_count != REGION_BEATS * batches_ended)
      fail($sformatf("%s: stimulus ends %0d batches by the batch rules, case expects %0d beats",
                     what, batches_ended, expect_total));
    if (triangles != expect_counter[0] || batches_ended != expect_counter[3] ||
        protocol_errors != expect_counter[4] || last_prim != expect_counter[5][23:0])
      fail($sformatf("%s: stimulus gives %0d triangles %0d batches %0d errors prim %h by the batch rules, case counters differ",
                     what, triangles, batches_ended, protocol_errors, last_prim));
    check_counters(expect_counter, what);
  endtask

  // resets
  task automatic avoid_clk_edge();
    int phase;
    phase = int'($realtime * 1000.0) % period_ps;
    if (phase > high_ps - 25 && phase < high_ps + 25 || phase < 25 || phase > period_ps - 25)
      #(60ps);
  endtask

  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    avoid_clk_edge();
    if (core)
      rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
    end
    #(length_ns * 1ns);
    avoid_clk_edge();
    rst_n = 1'b1;
    presetn = 1'b1;
    last_release = $realtime;
    if (apb)
      reset_shadow();
    if (core)
      clear_stall_count();
  endtask

  task automatic expect_ready(input string what, input realtime started);
    while (tri_ready !== 1'b1 && $realtime - started < 160ns)
      @(negedge clk);
    if (tri_ready !== 1'b1)
      fail($sformatf("%s: tri_ready still low 16 pclk periods after reset", what));
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_length * 1ns);
    avoid_clk_edge();
    rst_n = 1'b1;
    presetn = 1'b1;
    last_release = $realtime;
    armed = 1'b1;
    apb_armed = 1'b1;
    expect_ready("power-on", last_release);
  endtask

  // a one-record batch whose triangle covers all of region (0, 0) and none of region (1, 1)
  task automatic probe_batch();
    logic [127:0] record;
    bit taken;
    record = '0;
    record[31:16] = 16'd0;
    record[47:32] = 16'd1030;
    record[95:80] = 16'd1030;
    record[119:96] = 24'h0abcde;
    record[120] = 1'b1;
    record[121] = 1'b1;
    probe_beat = shadow_region == 0 ? '0 : '1;
    out_count = 0;
    probe_active = 1'b1;
    offer_beat({384'b0, record}, taken);
    tri_valid = 1'b0;
    wait_beats(REGION_BEATS);
    wait_cycles(16);
    if (out_count != REGION_BEATS)
      fail($sformatf("probe returned %0d beats", out_count));
    probe_active = 1'b0;
    track[0]++;
    track[1] += 64;
    track[3]++;
    track[5] = 32'h0abcde;
  endtask

  // the case's counters, adjusted for the probes since
  task automatic check_tracked(input string what);
    logic [31:0] value [7];
    read_counters(value);
    if (value[0] !== track[0] || value[1] !== track[1] || value[2] !== track[2] ||
        value[3] !== track[3] || value[5] !== track[4] || value[6] !== track[5])
      fail($sformatf("%s: counters %0d %0d %0d %0d %0d %h, expected %0d %0d %0d %0d %0d %h", what,
                     value[0], value[1], value[2], value[3], value[5], value[6], track[0],
                     track[1], track[2], track[3], track[4], track[5]));
  endtask

  //--------------------------------------------------------------------------------------------
  // runs

  task automatic test_workload();
    int rate [4];
    int first [4];
    string names [4];
    names = '{"triangles_per_kcycle", "train_triangles_per_kcycle",
              "random_triangles_per_kcycle", "pair_triangles_per_kcycle"};
    first = '{0, 2, 4, 6};
    ready_mode = READY_HIGH;
    run_case("workload");
    for (int n = 0; n < 4; n++) begin
      if (!mark_seen[first[n]] || !mark_seen[first[n] + 1]) begin
        fail($sformatf("marks %0d and %0d missing", first[n], first[n] + 1));
        rate[n] = 0;
      end else begin
        rate[n] = int'(1000 * 4 * longint'(mark_beats[first[n] + 1] - mark_beats[first[n]]) /
                       (mark_cycle[first[n] + 1] - mark_cycle[first[n]]));
      end
    end
    $display("FIGURE triangles_per_kcycle %0d", rate[0]);
    // the balanced window, where every bank writes, gives the power activity
    $display("FIGURE window_start_ns %0d", longint'(mark_time[0]));
    $display("FIGURE window_end_ns %0d", longint'(mark_time[1]));
    $display("FIGURE region_drain_cycles %0d", region_drain_max);
    $display("FIGURE train_triangles_per_kcycle %0d", rate[1]);
    $display("FIGURE random_triangles_per_kcycle %0d", rate[2]);
    $display("FIGURE pair_triangles_per_kcycle %0d", rate[3]);
    if (rate[0] < 4000)
      fail($sformatf("triangles_per_kcycle %0d below 4000", rate[0]));
    if (rate[3] < 4000)
      fail($sformatf("pair_triangles_per_kcycle %0d below 4000", rate[3]));
    if (region_drain_max > 256)
      fail($sformatf("region_drain_cycles %0d above 256", region_drain_max));
  endtask

  task automatic test_random();
    ready_mode = READY_RANDOM;
    gap_mode = 1'b1;
    run_case("random");
  endtask

  task automatic test_review();
    ready_mode = READY_REVIEW;
    run_case("review");
  endtask

  task automatic test_plain();
    ready_mode = READY_HIGH;
    run_case(test_name);
  endtask

  task automatic test_stall();
    ready_mode = READY_STALL;
    run_case("stall");
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] unlisted [9];
    int lower;
    int upper;
    int previous;
    bit found;
    ready_mode = READY_HIGH;

    // reset values
    check_settings("reset value");
    check_counters_zero("reset value");

    // read-back
    setting_write(ADDR_REGION, 32'h007f007f);
    expect_read(ADDR_REGION, 32'h007f007f, "read-back");
    setting_write(ADDR_REGION, 32'h00350012);
    expect_read(ADDR_REGION, 32'h00350012, "read-back");
    setting_write(ADDR_BIN_LIMIT, 32'd1);
    expect_read(ADDR_BIN_LIMIT, 32'd1, "read-back");
    setting_write(ADDR_BIN_LIMIT, 32'd100);
    setting_write(ADDR_BATCH_LIMIT, 32'd1);
    expect_read(ADDR_BATCH_LIMIT, 32'd1, "read-back");
    setting_write(ADDR_BATCH_LIMIT, 32'd1234);
    check_settings("read-back");
    expect_read(ADDR_BIN_LIMIT | 12'h3, 32'd100, "byte address bits ignored");

    // ENABLE
    setting_write(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CTRL, 32'h0, "ENABLE cleared");
    wait_pclk(8);
    if (tri_ready !== 1'b0)
      fail("tri_ready high 8 pclk cycles after ENABLE was cleared");
    setting_write(ADDR_CTRL, 32'h1);
    expect_ready("ENABLE set", $realtime);

    // out-of-range writes
    setting_write(ADDR_BIN_LIMIT, 32'd0);
    setting_write(ADDR_BIN_LIMIT, 32'd257);
    setting_write(ADDR_BATCH_LIMIT, 32'd0);
    setting_write(ADDR_BATCH_LIMIT, 32'h0001_0000);
    check_settings("after out-of-range writes");

    // read-only and unlisted addresses
    for (int n = 0; n < 7; n++)
      setting_write(ADDR_TRIANGLES + 12'(4 * n), 32'hffff_ffff);
    check_counters_zero("after writes to counters");

    // REVISION is read-only: every write completes with PSLVERR and changes nothing, and the
    // byte address bits are ignored
    check_revision("REVISION before writes");
    revision_write(32'h0000_0000);
    revision_write(32'hffff_ffff);
    revision_write(~REVISION);
    revision_write(REVISION + 32'h1);
    revision_write(REVISION);
    check_revision("REVISION after writes");
    begin
      logic [31:0] revision_data;
      logic revision_error;
      bit revision_completed;
      apb_access(1'b0, ADDR_REVISION | 12'h2, '0, 1'b0, revision_data, revision_error,
                 revision_completed);
      check_revision_access("REVISION at byte address 0x03e", revision_completed, revision_error,
                            revision_data);
    end
    check_settings("after writes to REVISION");
    check_counters_zero("after writes to REVISION");

    unlisted = '{12'h010, 12'h014, 12'h018, 12'h01c, 12'h040, 12'h044, 12'h100, 12'h800, 12'hffc};
    foreach (unlisted[n]) begin
      apb_read(unlisted[n], data, error);
      if (error !== 1'b1)
        fail($sformatf("read of unlisted %h without PSLVERR", unlisted[n]));
      setting_write(unlisted[n], 32'h0000_0001);
    end
    check_settings("after unlisted accesses");
    restore_settings();
    check_settings("restored");

    // counter reads while the case runs
    new_epoch();
    start_stim();
    previous = 0;
    while (stim_busy) begin
      lower = beats_taken >= 3 ? triangles_after[beats_taken - 3] : 0;
      apb_read(ADDR_TRIANGLES, data, error);
      upper = triangles_after[beats_taken];
      if (error !== 1'b0)
        fail("TRIANGLES read during traffic gave PSLVERR");
      else if (int'(data) < lower || int'(data) > upper || int'(data) < previous)
        fail($sformatf("TRIANGLES read %0d during traffic, bounds %0d to %0d, earlier %0d",
                       data, lower, upper, previous));
      previous = int'(data);
      lower = beats_taken >= 3 ? batches_after[beats_taken - 3] : 0;
      apb_read(ADDR_BATCHES, data, error);
      upper = batches_after[beats_taken];
      if (error !== 1'b0 || int'(data) < lower || int'(data) > upper)
        fail($sformatf("BATCHES read %0d (PSLVERR %b) during traffic, bounds %0d to %0d", data,
                       error, lower, upper));

      // LAST_PRIM must be the prim_id of the last triangle at some count inside the bounds
      lower = beats_taken >= 3 ? triangles_after[beats_taken - 3] : 0;
      apb_read(ADDR_LAST_PRIM, data, error);
      upper = triangles_after[beats_taken];
      found = 1'b0;
      for (int n = lower; n <= upper; n++)
        if (data == {8'h0, prim_after[n]})
          found = 1'b1;
      if (error !== 1'b0 || !found)
        fail($sformatf("LAST_PRIM read %h (PSLVERR %b) during traffic, not a prim_id of triangles %0d to %0d",
                       data, error, lower, upper));
      wait_pclk(random_range(0, 5));
    end
    wait_beats(expect_total);
    wait_cycles(64);
    if (out_count != expect_total)
      fail($sformatf("%0d output beats, %0d expected", out_count, expect_total));
    check_counters(expect_counter, "after counted run");

    // CLEAR, then a run that never stalls
    restore_settings();
    clear_counters();
    expect_read(ADDR_CTRL, shadow_ctrl, "CLEAR reads 0");
    check_counters_zero("after CLEAR");
    polite_mode = 1'b1;
    run_case("run without stalls");
    polite_mode = 1'b0;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic error;
    bit completed;
    int wanted;
    ready_mode = READY_HIGH;

    // rst_n just before an edge that takes a beat on both streams
    new_epoch();
    filler_mode = 1'b1;
    start_stim();
    wanted = random_range(1, 12);
    wait (both_handshakes >= wanted || !stim_busy);
    if (both_handshakes < wanted) begin
      fail("no cycle with both streams moving before the traffic ended");
      abort_stim();
      wait_cycles(2000);
    end else begin
      $display("rst_n at %0.3f ns, before beat %0d in and beat %0d out", $realtime, beats_taken,
               out_count);
      #(random_range(50, 350) * 1ps);
      stim_abort = 1'b1;
      fork
        begin
          pulse_reset(1'b1, 1'b0, reset_length);
          if (apb_busy)
            $display("counter read from inside rst_n still pending when rst_n rose");

          // first pclk cycle after the reset, then REVISION at once
          apb_access(1'b0, ADDR_TRIANGLES, '0, 1'b1, data, error, completed);
          if (!completed || error === 1'b0 && data !== 0)
            fail($sformatf("first counter read after rst_n: completed %b PSLVERR %b data %h",
                           completed, error, data));
          apb_access(1'b0, ADDR_REVISION, '0, 1'b1, data, error, completed);
          check_revision_access("REVISION right after rst_n", completed, error, data);
        end
        begin
          logic [31:0] inside_data;
          logic inside_error;
          #(10ns);
          apb_read(ADDR_TRIANGLES, inside_data, inside_error);
          if (inside_error !== 1'b1)
            fail($sformatf("counter read during rst_n completed without PSLVERR (%h)",
                           inside_data));
        end
      join
      while (stim_busy)
        step();
      stim_abort = 1'b0;
      expect_ready("rst_n", last_release);
      check_settings("after rst_n");
      check_counters_zero("after rst_n");
      if (cov_valid !== 1'b0)
        fail("cov_valid high after rst_n without input");
    end

    // REVISION inside rst_n: the APB side keeps serving it while the core is in reset. rst_n
    // is held past its minimum until a REVISION read at once after the fall, a counter read
    // (PSLVERR, so the APB side has seen the reset) and a second REVISION read have all
    // completed, each checked to end with rst_n still low.
    begin
      realtime fallen;
      wait_pclk(2);
      #(3ns);
      avoid_clk_edge();
      rst_n = 1'b0;
      fallen = $realtime;
      apb_access(1'b0, ADDR_REVISION, '0, 1'b1, data, error, completed);
      check_revision_access("REVISION as rst_n falls", completed, error, data);
      if (rst_n !== 1'b0)
        fail("REVISION read as rst_n falls ended after the reset");
      apb_read(ADDR_TRIANGLES, data, error);
      if (error !== 1'b1)
        fail($sformatf("counter read inside the held rst_n completed without PSLVERR (%h)", data));
      apb_access(1'b0, ADDR_REVISION, '0, 1'b1, data, error, completed);
      check_revision_access("REVISION inside rst_n", completed, error, data);
      expect_read(ADDR_BIN_LIMIT, shadow_bin_limit, "setting inside rst_n");
      if ($realtime - fallen < reset_length * 1ns)
        #(reset_length * 1ns - ($realtime - fallen));
      avoid_clk_edge();
      rst_n = 1'b1;
      last_release = $realtime;
      clear_stall_count();
      expect_ready("rst_n held for REVISION", last_release);
      check_settings("after rst_n held for REVISION");
      check_counters_zero("after rst_n held for REVISION");
    end

    // test_mode takes both resets past their synchronizers: the handshake
    // outputs fall at the next clk edge, and after the release the settings
    // are sent again as after any reset
    test_mode = 1'b1;
    avoid_clk_edge();
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    @(posedge clk);
    #(20ps);
    if (tri_ready !== 1'b0 || cov_valid !== 1'b0)
      fail($sformatf("test_mode: tri_ready %b cov_valid %b one edge after rst_n", tri_ready, cov_valid));
    #(reset_length * 1ns);
    avoid_clk_edge();
    rst_n = 1'b1;
    presetn = 1'b1;
    last_release = $realtime;
    reset_shadow();
    clear_stall_count();
    expect_ready("test_mode", last_release);
    test_mode = 1'b0;
    wait_pclk(4);
    check_settings("after the test-mode reset");

    // replay
    filler_mode = 1'b0;
    restore_settings();
    run_case("replay after rst_n");
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    bit completed;
    int lower;
    int wanted;
    ready_mode = READY_HIGH;
    setting_write(ADDR_BIN_LIMIT, 32'd200);
    wait_pclk(8);
    new_epoch();
    filler_mode = 1'b1;
    start_stim();

    // presetn alone with both streams moving; BIN_LIMIT changes timing only, so the traffic
    // continues and every region is still checked
    wanted = random_range(1, 12);
    wait (both_handshakes >= wanted || !stim_busy);
    if (both_handshakes < wanted)
      fail("no cycle with both streams moving before the traffic ended");
    lower = beats_taken >= 3 ? triangles_after[beats_taken - 3] : 0;
    $display("presetn at %0.3f ns after %0d beats in and %0d out", $realtime, beats_taken,
             out_count);
    pulse_reset(1'b0, 1'b1, reset_length);
    apb_access(1'b0, ADDR_BIN_LIMIT, '0, 1'b1, data, error, completed);
    if (!completed || error !== 1'b0 || data !== RESET_BIN_LIMIT)
      fail($sformatf("first read after presetn: completed %b PSLVERR %b BIN_LIMIT %0d",
                     completed, error, data));
    apb_access(1'b0, ADDR_REVISION, '0, 1'b1, data, error, completed);
    check_revision_access("REVISION right after presetn", completed, error, data);
    check_settings("after presetn");
    apb_read(ADDR_TRIANGLES, data, error);
    if (error !== 1'b0 || int'(data) < lower)
      fail($sformatf("TRIANGLES %0d (PSLVERR %b) after presetn, %0d counted before", data,
                     error, lower));

    // presetn while a counter snapshot is pending
    wait_cycles(random_range(20, 200));
    lower = beats_taken >= 3 ? triangles_after[beats_taken - 3] : 0;
    fork
      apb_access(1'b0, ADDR_TRIANGLES, '0, 1'b0, data, error, completed);
      begin
        @(posedge pclk);
        #(23ns);
        pulse_reset(1'b0, 1'b1, reset_length);
      end
    join
    if (completed)
      fail("counter read completed across presetn");
    apb_access(1'b0, ADDR_TRIANGLES, '0, 1'b1, data, error, completed);
    if (!completed || error !== 1'b0 || int'(data) < lower ||
        int'(data) > triangles_after[beats_taken])
      fail($sformatf("first snapshot after presetn: PSLVERR %b TRIANGLES %0d, bounds %0d to %0d",
                     error, data, lower, triangles_after[beats_taken]));
    check_settings("after presetn in a snapshot");

    // the traffic ends with every region whole, then a clean replay
    while (stim_busy)
      step();
    wait_beats(REGION_BEATS * FILLER_BATCHES);
    wait_cycles(64);
    if (out_count != REGION_BEATS * FILLER_BATCHES)
      fail($sformatf("%0d beats of traffic across presetn, %0d expected", out_count,
                     REGION_BEATS * FILLER_BATCHES));
    filler_mode = 1'b0;
    restore_settings();
    clear_counters();
    run_case("replay after presetn");
  endtask

  task automatic sweep_step(input bit core, input bit snapshot, input int offset);
    logic [31:0] data;
    logic error;
    bit completed;
    logic [31:0] region;
    string what;
    what = $sformatf("%s during %s, offset %0d", core ? "rst_n" : "presetn",
                     snapshot ? "snapshot" : "settings write", offset);
    region = shadow_region == 0 ? 32'h0001_0001 : 32'h0;
    fork
      begin
        if (snapshot)
          apb_access(1'b0, ADDR_TRIANGLES, '0, 1'b0, data, error, completed);
        else
          apb_access(1'b1, ADDR_REGION, region, 1'b0, data, error, completed);
      end
      begin
        @(posedge pclk);
        #(offset * 10ns + 3.7ns);
        pulse_reset(core, !core, reset_length);
      end
    join
    if (core) begin
      if (!completed)
        fail({what, ": access never completed"});
      else if (snapshot && error === 1'b0 && data !== track[0])
        fail($sformatf("%s: TRIANGLES %0d, expected %0d", what, data, track[0]));
      if (!snapshot && error === 1'b0)
        shadow_region = region;
      for (int n = 0; n < 6; n++)
        track[n] = 0;
    end else if (completed && snapshot && (error !== 1'b0 || data !== track[0])) begin
      fail($sformatf("%s: TRIANGLES %0d PSLVERR %b, expected %0d", what, data, error, track[0]));
    end
    check_settings(what);
    expect_ready(what, last_release);
    check_tracked(what);
    probe_batch();
  endtask

  task automatic test_reset_both();
    ready_mode = READY_LOW;

    // random start, then both resets together
    wait_cycles(random_range(20, 60));
    pulse_reset(1'b1, 1'b1, reset_length);
    armed = 1'b1;
    apb_armed = 1'b1;
    ready_mode = READY_HIGH;
    expect_ready("both resets", last_release);
    check_settings("after both resets");
    check_counters_zero("after both resets");
    run_case("after both resets");

    // each reset alone in each cycle of a settings and a snapshot handshake
    for (int n = 0; n < 6; n++)
      track[n] = expect_counter[n];
    for (int core = 0; core < 2; core++) begin
      for (int offset = 0; offset <= 8; offset++)
        sweep_step(core[0], 1'b0, offset);
      for (int offset = 0; offset <= 9; offset++)
        sweep_step(core[0], 1'b1, offset);
    end

    restore_settings();
    clear_counters();
    run_case("replay after the sweep");
  endtask

  //--------------------------------------------------------------------------------------------

  initial begin
    errors = 0;
    data_errors = 0;
    first_error = "";
    cycle = 0;
    last_rise = 0;
    armed = 1'b0;
    apb_armed = 1'b0;
    apb_busy = 1'b0;
    stim_start = 1'b0;
    stim_busy = 1'b0;
    stim_abort = 1'b0;
    gap_mode = 1'b0;
    filler_mode = 1'b0;
    polite_mode = 1'b0;
    offering = 1'b0;
    ready_mode = READY_LOW;
    region_first_cycle = 0;
    region_drain_max = 0;
    held_offer = 1'b0;
    stall_run = 0;
    both_handshakes = 0;
    core_low_edges = 0;
    apb_low_edges = 0;
    since_core_release = 0;
    clear_stall_count();
    reset_shadow();
    new_epoch();
    for (int n = 0; n < 6; n++)
      track[n] = 0;

    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    reset_length = 4 * (pclk_jitter ? 10.6 : 10.0);
    if (8 * period_ns > reset_length)
      reset_length = 8 * period_ns;
    load_case();

    if (test_name != "reset_both")
      power_on_reset();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "review": test_review();
      "stall": test_stall();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: test_plain();
    endcase
    finish_run();
  end

endmodule
