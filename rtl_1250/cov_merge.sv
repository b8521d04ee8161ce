// Ordered merge of one lane into its coverage bank
//
// Records and batch-end markers from the lane wait in a queue behind a head
// register. Each cycle we write the lowest pending pixel of the head record
// into the bank and retire the record with its last pixel, or at once when
// nothing in it is visible. The first write of a pixel in a batch is a full
// word with 0xFFFF in the samples it does not own; later writes are masked.
// The drain's reads pass through here as well, and a pixel whose first-write
// bit is clear is returned as 0xFFFF in place of the bank's word. The bit is
// looked up from our own copy of the read address, a cycle after the request,
// because the drain's address comes a long way.
module cov_merge
  import cov_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lane output
  input  logic                  lane_valid,
  input  logic                  lane_batch_end,
  input  logic [63:0]           lane_mask,
  input  logic [INDEX_BITS-1:0] lane_index,
  input  logic [SLOT_BITS-1:0]  lane_slot,
  output logic                  credit_return,

  // batch state
  output logic                  batch_done,
  input  logic                  drain_start,

  // drain reads
  input  logic                  read_request,
  input  logic [6:0]            read_address,
  output logic                  read_valid,
  output logic                  read_written,
  output logic [63:0]           read_data,

  // bank ports
  output logic                  bank_read_enable,
  output logic [6:0]            bank_read_address,
  input  logic [63:0]           bank_read_data,
  output logic                  bank_write_enable,
  output logic [6:0]            bank_write_address,
  output logic [63:0]           bank_write_data,
  output logic [63:0]           bank_write_mask
);

  // the head register holds one entry, so the queue behind it holds one fewer
  localparam int QUEUE_DEPTH = MERGE_DEPTH - 1;
  localparam int PTR_BITS = (QUEUE_DEPTH > 16) ? 5 : (QUEUE_DEPTH > 8) ? 4 : 3;
  localparam int COUNT_BITS = PTR_BITS + 1;

  typedef struct packed {
    logic                  marker;
    logic [SLOT_BITS-1:0]  slot;
    logic [INDEX_BITS-1:0] index;
    logic [63:0]           mask;
  } entry_t;

  // pixels of a tile with at least one set sample
  function automatic logic [15:0] pixels_of(input logic [63:0] mask);
    for (int p = 0; p < 16; p++) begin
      pixels_of[p] = mask[16 * (p / 4) + 2 * (p % 4)]
                   | mask[16 * (p / 4) + 2 * (p % 4) + 1]
                   | mask[16 * (p / 4) + 2 * (p % 4) + 8]
                   | mask[16 * (p / 4) + 2 * (p % 4) + 9];
    end
  endfunction

  // bank word of pixel p (p = 4*py + px) in a slot
  function automatic logic [6:0] word_of(input logic [SLOT_BITS-1:0] slot, input logic [3:0] pixel);
    word_of = {slot[2], slot[1], pixel[3:2], slot[0], pixel[1:0]};
  endfunction

  entry_t incoming;
  entry_t queue [QUEUE_DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0] count;

  entry_t head;
  logic head_valid;
  logic [15:0] head_pending;

  logic [127:0] first_written;

  // incoming entry
  assign incoming.marker = lane_batch_end;
  assign incoming.slot = lane_slot;
  assign incoming.index = lane_index;
  assign incoming.mask = lane_mask;

  // head pixel selection
  logic [15:0] pixel_select;
  logic [15:0] pixel_rest;
  logic [3:0] pixel;
  logic head_write;
  logic head_retire;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      pixel_select[p] = head_pending[p] & ~|(head_pending & ((16'd1 << p) - 16'd1));
    end
    pixel_rest = head_pending & ~pixel_select;
    for (int b = 0; b < 4; b++) begin
      pixel[b] = 1'b0;
      for (int p = 0; p < 16; p++) begin
        if (p[b]) begin
          pixel[b] = pixel[b] | pixel_select[p];
        end
      end
    end
  end

  assign head_write = head_valid & |head_pending;
  assign head_retire = head_valid & ~|pixel_rest;

  // queue control
  logic push;
  logic queue_empty;
  logic head_free;
  logic head_load;
  logic queue_push;
  logic queue_pop;
  entry_t head_source;

  assign push = lane_valid | lane_batch_end;
  assign head_free = ~head_valid | head_retire;
  assign head_load = head_free & (push | ~queue_empty);
  assign queue_push = push & ~(head_free & queue_empty);
  assign queue_pop = head_free & ~queue_empty;
  entry_t queue_head;

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (read_ptr == PTR_BITS'(e)) begin
        queue_head = queue[e];
      end
    end
  end

  assign head_source = queue_empty ? incoming : queue_head;

  // the empty flag is kept in a register of its own, since it selects the head's
  // source for every bit of an entry
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(queue_push) - COUNT_BITS'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      queue_empty <= 1'b1;
    end else begin
      if (queue_push) begin
        write_ptr <= (write_ptr == PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      queue_empty <= (count_next == '0);
    end
  end

  // queue entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && write_ptr == PTR_BITS'(e)),
      .test_en(scan_en),
      .gated_clk(entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign queue[e] = stored;
  end

  // head register
  logic head_clk;

  clock_gate u_gate_head (
    .clk(clk),
    .enable(head_load),
    .test_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_source;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_retire) begin
      head_valid <= 1'b0;
    end
  end

  // a marker has no pixels, so it retires in its first cycle at the head
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_pending <= head_source.marker ? 16'd0 : pixels_of(head_source.mask);
    end else if (head_write) begin
      head_pending <= pixel_rest;
    end
  end

  // credits and batch end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      batch_done <= 1'b0;
    end else begin
      credit_return <= head_retire;
      if (head_retire && head.marker) begin
        batch_done <= 1'b1;
      end else if (drain_start) begin
        batch_done <= 1'b0;
      end
    end
  end

  // pixel word: samples, first write, mask
  logic [3:0] sample_visible;
  logic [15:0] tile_written;
  logic pixel_written;
  logic [6:0] write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      sample_visible[s] = 1'b0;
      for (int p = 0; p < 16; p++) begin
        sample_visible[s] = sample_visible[s]
                          | (pixel_select[p] & head.mask[16 * (p / 4) + 8 * (s / 2) + 2 * (p % 4) + (s % 2)]);
      end
    end
    for (int p = 0; p < 16; p++) begin
      tile_written[p] = first_written[word_of(head.slot, 4'(p))];
    end
    pixel_written = |(pixel_select & tile_written);
    for (int s = 0; s < 4; s++) begin
      write_data[16 * s +: 16] = sample_visible[s] ? head.index : NO_TRIANGLE;
      write_mask[16 * s +: 16] = {16{sample_visible[s] | ~pixel_written}};
    end
  end

  assign write_word = word_of(head.slot, pixel);

  // bank write registers
  logic write_clk;

  clock_gate u_gate_write (
    .clk(clk),
    .enable(head_write),
    .test_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_address <= write_word;
    bank_write_data <= write_data;
    bank_write_mask <= write_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_enable <= 1'b0;
    end else begin
      bank_write_enable <= head_write;
    end
  end

  // first-write bits: set by our writes, cleared by the drain's reads
  logic [2:0] read_stage;
  logic [127:0] written_set;
  logic [127:0] written_clear;

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      written_set[w] = head_write && write_word == 7'(w);
      written_clear[w] = read_stage[0] && bank_read_address == 7'(w);
    end
  end

  // A write or a drain read changes one bit, so the bits sit in eight groups
  // of 16 words by the word's upper address bits, and a group is clocked only
  // in a cycle that resets, sets or clears one of its bits.
  for (genvar g = 0; g < 8; g++) begin : g_written
    logic group_enable;
    logic group_clk;
    logic [15:0] bits;

    assign group_enable = !rst_n
                        || (head_write && write_word[6:4] == 3'(g))
                        || (read_stage[0] && bank_read_address[6:4] == 3'(g));

    clock_gate u_gate (
      .clk(clk),
      .enable(group_enable),
      .test_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= (bits | written_set[16 * g +: 16]) & ~written_clear[16 * g +: 16];
      end
    end

    assign first_written[16 * g +: 16] = bits;
  end

  // drain reads: request, bank read, data register
  logic read_hit;
  logic [1:0] written_stage;
  logic bank_read_done;
  logic read_clk;

  assign read_hit = first_written[bank_read_address];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      bank_read_enable <= 1'b0;
      bank_read_done <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_request};
      bank_read_enable <= read_request;
      bank_read_done <= bank_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_address <= read_address;
    written_stage <= {written_stage[0], read_hit};
  end

  // the macro's output is captured before any logic
  clock_gate u_gate_read (
    .clk(clk),
    .enable(bank_read_done),
    .test_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_read_data;
  end

  assign read_valid = read_stage[2];
  assign read_written = written_stage[1];

endmodule
