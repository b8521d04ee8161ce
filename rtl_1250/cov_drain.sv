// Raster drain of the eight coverage banks
//
// A region row takes four lanes, two tiles each. We read the four banks of a
// row together, bank p of the row (tile column p and p + 4) lagging p cycles
// behind the first, so that every step completes exactly one beat of four
// pixels: step n completes beat n - 3. Words come back through the merges a
// fixed number of cycles later and are assembled per bank, and finished beats
// wait in a small buffer ahead of the output register. A step that completes a
// beat spends a credit, and a credit returns when the beat leaves, so the
// stall is registered and nothing in flight ever needs to stop.
module cov_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // batch state
  input  logic [7:0]        lane_done,
  output logic              drain_start,
  output logic              drain_done,

  // reads through the merges
  output logic [7:0]        read_request,
  output logic [7:0][6:0]   read_address,
  input  logic [7:0]        read_valid,
  input  logic [7:0]        read_written,
  input  logic [7:0][63:0]  read_data,

  // output stream
  output logic [255:0]      cov_data,
  output logic              cov_valid,
  input  logic              cov_ready
);

  // 256 beats plus the skew of the last bank
  localparam int STEPS = 259;
  localparam int SKEW = 3;

  // beats between a step and its return to the issue logic: request, bank
  // read, merge data register, drain input register, buffer, output register
  // and the credit update
  localparam int CREDITS = 7;
  localparam int BUFFER_DEPTH = CREDITS - 1;

  // lane of bank p in the first and the second half of the lanes
  function automatic int lane_of(input int position);
    lane_of = 2 * (position % 2) + position / 2;
  endfunction

  // step control
  logic active;
  logic [8:0] step;
  logic [8:0] step_next;
  logic [2:0] credits;
  logic start;
  logic needs_credit;
  logic issue;
  logic last_step;
  logic pop;
  logic active_next;
  logic [2:0] credits_next;
  logic issue_next;

  assign start = ~active & ~drain_start & &lane_done;
  assign needs_credit = (step >= 9'(SKEW));
  assign last_step = (step == 9'(STEPS - 1));
  assign pop = cov_valid & cov_ready;

  always_comb begin
    if (start) begin
      step_next = 9'd0;
    end else if (issue) begin
      step_next = step + 9'd1;
    end else begin
      step_next = step;
    end
  end

  always_comb begin
    if (start) begin
      active_next = 1'b1;
    end else if (issue && last_step) begin
      active_next = 1'b0;
    end else begin
      active_next = active;
    end
  end

  // The issue decision is taken a cycle ahead. cov_ready comes late from the
  // port at the east end of the south edge, so every register that depends on
  // it takes both of its outcomes and pop only selects, and the requests to the
  // banks are the issue register gated by each lane's decoded hit, so that no
  // register far from the port waits for cov_ready.
  logic [2:0] credits_kept;
  logic [2:0] credits_returned;
  logic issue_kept;
  logic issue_returned;

  assign credits_kept = credits - 3'(issue & needs_credit);
  assign credits_returned = credits_kept + 3'd1;
  assign issue_kept = active_next & ((step_next < 9'(SKEW)) | (credits_kept != 3'd0));
  assign issue_returned = active_next & ((step_next < 9'(SKEW)) | (credits_returned != 3'd0));
  assign credits_next = pop ? credits_returned : credits_kept;
  assign issue_next = pop ? issue_returned : issue_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issue <= 1'b0;
      step <= '0;
      credits <= 3'(CREDITS);
      drain_start <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      active <= active_next;
      issue <= issue_next;
      step <= step_next;
      credits <= credits_next;
      drain_start <= start;
      drain_done <= issue & last_step;
    end
  end

  // per-lane read requests, decoded a cycle ahead from the next step
  for (genvar lane = 0; lane < 8; lane++) begin : g_schedule
    localparam int POSITION = 2 * (lane % 2) + (lane % 4) / 2;

    logic [9:0] column;
    logic hit_next;
    logic hit;

    // column is {region row, tile column bit 2, pixel}; row bit 2 picks the lane half
    assign column = {1'b0, step_next} - 10'(POSITION);
    assign hit_next = (column[9:8] == 2'b00) && (column[5] == 1'(lane / 4));

    always_ff @(posedge clk) begin
      hit <= hit_next;
    end

    assign read_request[lane] = issue & hit;

    always_ff @(posedge clk) begin
      read_address[lane] <= {column[7:6], column[4:0]};
    end
  end

  // completed beat tag, delayed to meet the returning words
  logic [3:0] tag_valid;
  logic [3:0][1:0] tag_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue & needs_credit};
    end
  end

  always_ff @(posedge clk) begin
    tag_position <= {tag_position[2:0], step[1:0] + 2'd1};
  end

  // returning words, one per bank position
  logic [3:0] word_valid;
  logic [3:0][63:0] word;
  logic [3:0][63:0] word_next;
  logic [3:0] word_valid_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (read_valid[lane_of(p)]) begin
        word_next[p] = read_written[lane_of(p)] ? read_data[lane_of(p)] : '1;
      end else begin
        word_next[p] = read_written[lane_of(p) + 4] ? read_data[lane_of(p) + 4] : '1;
      end
      word_valid_next[p] = read_valid[lane_of(p)] | read_valid[lane_of(p) + 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= word_valid_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_word
    logic word_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(word_valid_next[p]),
      .test_en(scan_en),
      .gated_clk(word_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= word_next[p];
    end

    assign word[p] = stored;
  end

  // beat assembly: the three earlier pixels of each bank position
  logic [3:0][2:0][63:0] held;

  for (genvar p = 0; p < 4; p++) begin : g_assembly
    logic held_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(word_valid[p]),
      .test_en(scan_en),
      .gated_clk(held_clk)
    );

    logic [2:0][63:0] stored;

    always_ff @(posedge held_clk) begin
      stored <= {word[p], stored[2:1]};
    end

    assign held[p] = stored;
  end

  logic [255:0] beat;
  logic beat_valid;

  assign beat = {word[tag_position[3]], held[tag_position[3]]};
  assign beat_valid = tag_valid[3];

  // output buffer
  logic [255:0] buffer [BUFFER_DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] count;
  logic output_load;

  assign output_load = (count != 3'd0) & (~cov_valid | cov_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (beat_valid) begin
        write_ptr <= (write_ptr == 3'(BUFFER_DEPTH - 1)) ? '0 : write_ptr + 3'd1;
      end
      if (output_load) begin
        read_ptr <= (read_ptr == 3'(BUFFER_DEPTH - 1)) ? '0 : read_ptr + 3'd1;
      end
      count <= count + 3'(beat_valid) - 3'(output_load);
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && write_ptr == 3'(e)),
      .test_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign buffer[e] = stored;
  end

  // output register
  // Its clock gate opens while the buffer holds a beat, and cov_ready only
  // selects between the next beat and the held one. cov_ready comes late from
  // the port, and a gate's enable is needed well ahead of the flops' clock.
  logic output_clk;
  logic buffer_filled;

  assign buffer_filled = (count != 3'd0);

  clock_gate u_gate_output (
    .clk(clk),
    .enable(buffer_filled),
    .test_en(scan_en),
    .gated_clk(output_clk)
  );

  logic [255:0] buffer_head;

  always_comb begin
    buffer_head = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (read_ptr == 3'(e)) begin
        buffer_head = buffer[e];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (output_load) begin
      cov_data <= buffer_head;
    end
  end

  // cov_valid falls with the port reset, a cycle ahead of the rest
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      cov_valid <= 1'b0;
    end else if (output_load) begin
      cov_valid <= 1'b1;
    end else if (pop) begin
      cov_valid <= 1'b0;
    end
  end

endmodule
