// Bin manager. Each lane pair walks the records of the current pass in order and
// writes one entry a cycle into its SRAM of the filling set; the pass is done when
// every pair has written its last entry. The binner gives each record's first and
// last tile in each pair and whether it has one or two there, and a walk keeps
// its record's bounds and a flag for its last tile, so pass done and the next
// step are short functions of registers. Set A and set B swap roles when the filling
// set is closed and the draining set has issued its last read (and sent its batch
// end, if it holds one). Writes and reads pass the same request and SRAM input
// registers, so an SRAM always sees its accesses in the order they were decided.
module cov_bin_manager (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [8:0] cfg_bin_limit,

  // pass from the binner
  input  logic pass_valid,
  output logic pass_done,
  input  logic pass_end,
  input  logic [13:0] pass_region,
  input  logic [3:0][95:0] pass_vertices,
  input  logic [3:0][15:0] pass_index,
  input  logic [3:0][3:0] pass_touch,
  input  logic [3:0][3:0] pass_single,
  input  logic [3:0][3:0] pass_double,
  input  logic [3:0][1:0][2:0] pass_first_x,
  input  logic [3:0][1:0][2:0] pass_final_x,
  input  logic [3:0][1:0][2:0] pass_first_y,
  input  logic [3:0][1:0][2:0] pass_final_y,

  // draining set, to and from the dispatcher
  input  logic [3:0] read_issue,
  input  logic marker_send,
  output logic [3:0] read_pending,
  output logic drain_end,
  output logic marker_sent,
  output logic [13:0] drain_region,
  output logic [3:0] read_valid,
  output logic [3:0][117:0] read_data,

  output logic [2:0] ev_entries
);

  localparam int ENTRY_BITS = 118;

  // set state
  logic fill_select;
  logic fill_closed;
  logic fill_used;
  logic fill_end;
  logic [13:0] fill_region;
  logic [3:0][8:0] fill_count;
  logic [3:0][8:0] drain_left;
  logic [3:0][7:0] drain_address;
  logic fill_open;
  logic [3:0] read_final;

  assign fill_open = !fill_closed;

  // pair walks
  logic [3:0][3:0] pair_done;
  logic [3:0] pair_inside;
  logic [3:0] pair_final;
  logic [3:0][2:0] pair_x;
  logic [3:0][2:0] pair_y;
  logic [3:0][2:0] pair_first_x;
  logic [3:0][2:0] pair_last_x;
  logic [3:0][2:0] pair_last_y;

  logic [3:0] pending;
  logic [3:0] final_entry;
  logic [3:0] write;
  logic [3:0][1:0] record;
  logic [3:0][2:0] tile_x;
  logic [3:0][2:0] tile_y;
  logic [3:0][2:0] next_x;
  logic [3:0][2:0] next_y;
  logic [3:0][2:0] walk_first_x;
  logic [3:0][2:0] walk_last_x;
  logic [3:0][2:0] walk_last_y;
  logic [3:0] at_final;
  logic [3:0] next_final;
  logic [3:0][ENTRY_BITS-1:0] entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] remaining;
      logic [3:0] others;
      logic more_x;
      logic inside_more_x;
      logic [2:0] inside_next_x;
      logic [2:0] inside_next_y;
      logic inside_final;
      for (int r = 0; r < 4; r++) begin
        remaining[r] = pass_touch[r][k] && !pair_done[k][r];
      end
      pending[k] = (remaining != 4'd0);
      record[k] = 2'd3;
      for (int r = 2; r >= 0; r--) begin
        if (remaining[r]) begin
          record[k] = 2'(r);
        end
      end
      others = remaining;
      others[record[k]] = 1'b0;
      walk_first_x[k] = pair_inside[k] ? pair_first_x[k] : pass_first_x[record[k]][k % 2];
      walk_last_x[k] = pair_inside[k] ? pair_last_x[k] : pass_final_x[record[k]][k % 2];
      walk_last_y[k] = pair_inside[k] ? pair_last_y[k] : pass_final_y[record[k]][k / 2];
      tile_x[k] = pair_inside[k] ? pair_x[k] : pass_first_x[record[k]][k % 2];
      tile_y[k] = pair_inside[k] ? pair_y[k] : pass_first_y[record[k]][k / 2];
      more_x = (tile_x[k] != walk_last_x[k]);
      next_x[k] = more_x ? tile_x[k] + 3'd2 : walk_first_x[k];
      next_y[k] = more_x ? tile_y[k] : tile_y[k] + 3'd2;

      // Inside a walk the next tile's test takes the walk's registers alone,
      // written apart from the step above so that no path runs through the
      // record select. A walk's second tile is its last when the binner
      // counted two.
      inside_more_x = (pair_x[k] != pair_last_x[k]);
      inside_next_x = inside_more_x ? pair_x[k] + 3'd2 : pair_first_x[k];
      inside_next_y = inside_more_x ? pair_y[k] : pair_y[k] + 3'd2;
      inside_final = (inside_next_x == pair_last_x[k]) && (inside_next_y == pair_last_y[k]);
      next_final[k] = pair_inside[k] ? inside_final : pass_double[record[k]][k];
      at_final[k] = pair_inside[k] ? pair_final[k] : pass_single[record[k]][k];
      final_entry[k] = at_final[k] && (others == 4'd0);
      write[k] = pass_valid && pending[k] && fill_open;
      entry[k] = {tile_y[k], tile_x[k], pass_index[record[k]], pass_vertices[record[k]]};
    end
  end

  logic all_final;

  always_comb begin
    all_final = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (pending[k] && !final_entry[k]) begin
        all_final = 1'b0;
      end
    end
    if (fill_open) begin
      pass_done = pass_valid && all_final;
    end
    else begin
      pass_done = pass_valid && (pending == 4'd0) && !pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_done <= '0;
      pair_inside <= 4'd0;
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        if (pass_done) begin
          pair_done[k] <= 4'd0;
          pair_inside[k] <= 1'b0;
        end
        else if (write[k]) begin
          if (!at_final[k]) begin
            pair_inside[k] <= 1'b1;
          end
          else begin
            pair_inside[k] <= 1'b0;
            pair_done[k][record[k]] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (write[k]) begin
        pair_x[k] <= next_x[k];
        pair_y[k] <= next_y[k];
        pair_final[k] <= next_final[k];
        pair_first_x[k] <= walk_first_x[k];
        pair_last_x[k] <= walk_last_x[k];
        pair_last_y[k] <= walk_last_y[k];
      end
    end
  end

  // closing and flipping
  logic [3:0] at_limit;
  logic close_now;
  logic end_now;
  logic used_now;
  logic drain_finished;
  logic flip;

  // BIN_LIMIT and one less are held in registers, so that the limit test of a
  // write is a plain compare; the limit takes effect a cycle later
  logic [8:0] bin_limit;
  logic [8:0] bin_limit_less_one;
  logic bin_limit_zero;

  always_ff @(posedge clk) begin
    bin_limit <= cfg_bin_limit;
    bin_limit_less_one <= cfg_bin_limit - 9'd1;
    bin_limit_zero <= (cfg_bin_limit == 9'd0);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (write[k]) begin
        at_limit[k] = bin_limit_zero || (fill_count[k] >= bin_limit_less_one);
      end
      else begin
        at_limit[k] = (fill_count[k] >= bin_limit);
      end
    end
    end_now = pass_done && pass_end;
    used_now = (write != 4'd0) || end_now;
    close_now = ((at_limit != 4'd0) && (fill_used || used_now)) || end_now;
    drain_finished = !drain_end || marker_sent || marker_send;
    for (int k = 0; k < 4; k++) begin
      if (read_pending[k] && !(read_final[k] && read_issue[k])) begin
        drain_finished = 1'b0;
      end
    end
    flip = drain_finished && (fill_closed || fill_used);
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_pending[k] = (drain_left[k] != 9'd0);
      read_final[k] = (drain_left[k] == 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      fill_closed <= 1'b0;
      fill_used <= 1'b0;
      fill_end <= 1'b0;
      fill_count <= '0;
      drain_left <= '0;
      drain_address <= '0;
      drain_end <= 1'b0;
      marker_sent <= 1'b0;
    end
    else if (flip) begin
      fill_select <= ~fill_select;
      fill_closed <= 1'b0;
      fill_used <= 1'b0;
      fill_end <= 1'b0;
      drain_end <= fill_end || end_now;
      marker_sent <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        fill_count[k] <= 9'd0;
        drain_left[k] <= fill_count[k] + 9'(write[k]);
        drain_address[k] <= 8'd0;
      end
    end
    else begin
      fill_closed <= fill_closed || close_now;
      fill_used <= fill_used || used_now;
      fill_end <= fill_end || end_now;
      marker_sent <= marker_sent || marker_send;
      for (int k = 0; k < 4; k++) begin
        fill_count[k] <= fill_count[k] + 9'(write[k]);
        drain_left[k] <= drain_left[k] - 9'(read_issue[k]);
        drain_address[k] <= drain_address[k] + 8'(read_issue[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (used_now) begin
      fill_region <= pass_region;
    end
    if (flip) begin
      drain_region <= fill_region;
    end
  end

  // request registers
  logic [1:0][3:0] request_ce;
  logic [1:0][3:0] request_we;
  logic [1:0][3:0][7:0] request_address;
  logic [3:0][ENTRY_BITS-1:0] request_data;
  logic [3:0] request_read;
  logic [3:0] request_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ce <= '0;
      request_we <= '0;
      request_read <= 4'd0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          if (fill_select == s[0]) begin
            request_ce[s][k] <= write[k];
            request_we[s][k] <= write[k];
          end
          else begin
            request_ce[s][k] <= read_issue[k];
            request_we[s][k] <= 1'b0;
          end
        end
      end
      request_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      request_set[k] <= ~fill_select;
      for (int s = 0; s < 2; s++) begin
        if (fill_select == s[0]) begin
          request_address[s][k] <= fill_count[k][7:0];
        end
        else begin
          request_address[s][k] <= drain_address[k];
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_request_data
    cov_data_reg #(.WIDTH(ENTRY_BITS)) u_data (
      .clk(clk),
      .scan_en(scan_en),
      .enable(write[k]),
      .d(entry[k]),
      .q(request_data[k])
    );
  end

  // SRAM input registers, placed in the pair's slice
  logic [1:0][3:0] sram_ce;
  logic [1:0][3:0] sram_we;
  logic [1:0][3:0][7:0] sram_address;
  logic [3:0][ENTRY_BITS-1:0] sram_data;
  logic [3:0] sram_read;
  logic [3:0] sram_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
      sram_read <= 4'd0;
      read_valid <= 4'd0;
    end
    else begin
      sram_ce <= request_ce;
      sram_we <= request_we;
      sram_read <= request_read;
      read_valid <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= request_address;
    sram_set <= request_set;
  end

  for (genvar k = 0; k < 4; k++) begin : g_sram_data
    cov_data_reg #(.WIDTH(ENTRY_BITS)) u_data (
      .clk(clk),
      .scan_en(scan_en),
      .enable(request_we[0][k] || request_we[1][k]),
      .d(request_data[k]),
      .q(sram_data[k])
    );
  end

  // batch SRAMs
  logic [1:0][3:0][127:0] sram_out;
  logic [3:0] output_set;

  bin_sram u_bin_a0 (
    .clk(clk),
    .ce_in(sram_ce[0][0]),
    .we_in(sram_we[0][0]),
    .addr_in(sram_address[0][0]),
    .wd_in({10'd0, sram_data[0]}),
    .rd_out(sram_out[0][0])
  );

  bin_sram u_bin_a1 (
    .clk(clk),
    .ce_in(sram_ce[0][1]),
    .we_in(sram_we[0][1]),
    .addr_in(sram_address[0][1]),
    .wd_in({10'd0, sram_data[1]}),
    .rd_out(sram_out[0][1])
  );

  bin_sram u_bin_a2 (
    .clk(clk),
    .ce_in(sram_ce[0][2]),
    .we_in(sram_we[0][2]),
    .addr_in(sram_address[0][2]),
    .wd_in({10'd0, sram_data[2]}),
    .rd_out(sram_out[0][2])
  );

  bin_sram u_bin_a3 (
    .clk(clk),
    .ce_in(sram_ce[0][3]),
    .we_in(sram_we[0][3]),
    .addr_in(sram_address[0][3]),
    .wd_in({10'd0, sram_data[3]}),
    .rd_out(sram_out[0][3])
  );

  bin_sram u_bin_b0 (
    .clk(clk),
    .ce_in(sram_ce[1][0]),
    .we_in(sram_we[1][0]),
    .addr_in(sram_address[1][0]),
    .wd_in({10'd0, sram_data[0]}),
    .rd_out(sram_out[1][0])
  );

  bin_sram u_bin_b1 (
    .clk(clk),
    .ce_in(sram_ce[1][1]),
    .we_in(sram_we[1][1]),
    .addr_in(sram_address[1][1]),
    .wd_in({10'd0, sram_data[1]}),
    .rd_out(sram_out[1][1])
  );

  bin_sram u_bin_b2 (
    .clk(clk),
    .ce_in(sram_ce[1][2]),
    .we_in(sram_we[1][2]),
    .addr_in(sram_address[1][2]),
    .wd_in({10'd0, sram_data[2]}),
    .rd_out(sram_out[1][2])
  );

  bin_sram u_bin_b3 (
    .clk(clk),
    .ce_in(sram_ce[1][3]),
    .we_in(sram_we[1][3]),
    .addr_in(sram_address[1][3]),
    .wd_in({10'd0, sram_data[3]}),
    .rd_out(sram_out[1][3])
  );

  // read data, one set select ahead of the dispatcher's prefetch registers
  always_ff @(posedge clk) begin
    output_set <= sram_set;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_data[k] = output_set[k] ? sram_out[1][k][ENTRY_BITS-1:0] : sram_out[0][k][ENTRY_BITS-1:0];
    end
  end

  // entries written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_entries <= 3'd0;
    end
    else begin
      ev_entries <= 3'(write[0]) + 3'(write[1]) + 3'(write[2]) + 3'(write[3]);
    end
  end

endmodule
