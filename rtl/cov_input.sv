// Input stage. Two port registers take beats straight from tri_data, so tri_ready
// can come from a register, and the older beat is split into passes. A pass holds
// the numbered records of one batch up to and including a batch end, so a beat
// with a BATCH_LIMIT end inside it leaves in several passes while the port waits.
module cov_input (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  input  logic [511:0] tri_data,
  input  logic tri_valid,
  output logic tri_ready,

  input  logic cfg_valid,
  input  logic cfg_enable,
  input  logic [6:0] cfg_region_x,
  input  logic [6:0] cfg_region_y,
  input  logic [15:0] cfg_batch_limit,

  output logic pass_valid,
  input  logic pass_ready,
  output logic [3:0] pass_numbered,
  output logic pass_end,
  output logic [13:0] pass_region,
  output logic [3:0][95:0] pass_vertices,
  output logic [3:0][15:0] pass_index,
  output logic [3:0][31:0] pass_low,
  output logic [3:0][31:0] pass_high,

  output logic [2:0] ev_triangles,
  output logic [1:0] ev_protocol,
  output logic ev_batch,
  output logic ev_stall,
  output logic ev_prim_valid,
  output logic [23:0] ev_prim
);

  localparam int RECORD_BITS = 122;

  // port registers
  logic [1:0] count;
  logic write_select;
  logic read_select;
  logic push;
  logic pop;
  logic [1:0] count_next;
  logic [3:0][RECORD_BITS-1:0] port_data;
  logic [1:0][4*RECORD_BITS-1:0] entry;

  assign push = tri_valid & tri_ready;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      port_data[r] = tri_data[128*r +: RECORD_BITS];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    cov_data_reg #(.WIDTH(4*RECORD_BITS)) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push && (write_select == e[0])),
      .d(port_data),
      .q(entry[e])
    );
  end

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    else if (!push && pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end
    else begin
      count <= count_next;
      if (push) begin
        write_select <= ~write_select;
      end
      if (pop) begin
        read_select <= ~read_select;
      end
    end
  end

  // ready falls a cycle ahead of the core reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      tri_ready <= 1'b0;
    end
    else begin
      tri_ready <= cfg_valid && cfg_enable && (count_next != 2'd2);
    end
  end

  // head beat
  logic head_valid;
  logic [4*RECORD_BITS-1:0] head;
  logic [3:0] head_record_valid;
  logic [3:0] head_last;
  logic [3:0][95:0] head_vertices;
  logic [3:0][23:0] head_prim;

  assign head_valid = (count != 2'd0);
  assign head = read_select ? entry[1] : entry[0];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      head_vertices[r] = head[RECORD_BITS*r +: 96];
      head_prim[r] = head[RECORD_BITS*r + 96 +: 24];
      head_record_valid[r] = head[RECORD_BITS*r + 120];
      head_last[r] = head[RECORD_BITS*r + 121];
    end
  end

  // batch state
  logic [3:0][2:0] through;
  logic [1:0] start;
  logic batch_open;
  logic [13:0] batch_region;

  // Settings of the beats in the port registers: the head's and, with two
  // beats, the second's. A free place follows the core's settings, so a beat
  // keeps those held when it was taken, and a batch takes them from the beat
  // with its first record or its ending last, however long the beat waits.
  logic [13:0] head_region;
  logic [15:0] head_limit;
  logic [13:0] second_region;
  logic [15:0] second_limit;

  // Each source of BATCH_LIMIT has its own decrement of the upper bits, ahead
  // of the late select by pop
  logic [12:0] cfg_upper_next;
  logic [12:0] head_upper_next;
  logic [12:0] second_upper_next;

  assign cfg_upper_next = cfg_batch_limit[15:3] - 13'd1;
  assign head_upper_next = head_limit[15:3] - 13'd1;
  assign second_upper_next = second_limit[15:3] - 13'd1;

  // The counters load the settings of the next cycle's head
  logic [13:0] next_region;
  logic [15:0] limit;
  logic [12:0] limit_upper_next;

  always_comb begin
    if (pop) begin
      next_region = (count == 2'd2) ? second_region : {cfg_region_y, cfg_region_x};
      limit = (count == 2'd2) ? second_limit : cfg_batch_limit;
      limit_upper_next = (count == 2'd2) ? second_upper_next : cfg_upper_next;
    end
    else if (count == 2'd0) begin
      next_region = {cfg_region_y, cfg_region_x};
      limit = cfg_batch_limit;
      limit_upper_next = cfg_upper_next;
    end
    else begin
      next_region = head_region;
      limit = head_limit;
      limit_upper_next = head_upper_next;
    end
  end

  always_ff @(posedge clk) begin
    head_region <= next_region;
    head_limit <= limit;
    if (count != 2'd2) begin
      second_region <= {cfg_region_y, cfg_region_x};
      second_limit <= cfg_batch_limit;
    end
  end

  // Records left before BATCH_LIMIT, taken at each batch start, and the next
  // index. Both counters move by 0 to 4 a pass; their upper bits and the next
  // value of the upper bits are held in registers, so a step needs only a
  // three-bit add and a select and no carry runs through sixteen bits.
  logic count_load;
  logic count_step;
  logic [2:0] remaining_lower;
  logic [12:0] remaining_upper;
  logic [12:0] remaining_upper_next;
  logic [3:0] remaining_step;
  logic [2:0] count_lower;
  logic [12:0] count_upper;
  logic [12:0] count_upper_next;
  logic [3:0] count_step_sum;
  logic [3:0][15:0] count_after;
  logic [4:0] reach;

  always_comb begin
    reach[0] = 1'b0;
    for (int j = 1; j <= 4; j++) begin
      reach[j] = (remaining_upper == 13'd0) && (remaining_lower <= 3'(j));
    end
    for (int j = 0; j < 4; j++) begin
      logic [3:0] sum;
      sum = {1'b0, count_lower} + 4'(j);
      count_after[j] = {sum[3] ? count_upper_next : count_upper, sum[2:0]};
    end
    remaining_step = {1'b0, remaining_lower} - {1'b0, through[3]};
    count_step_sum = {1'b0, count_lower} + {1'b0, through[3]};
  end

  always_ff @(posedge clk) begin
    if (count_load) begin
      remaining_lower <= limit[2:0];
      remaining_upper <= limit[15:3];
      remaining_upper_next <= limit_upper_next;
      count_lower <= 3'd0;
      count_upper <= 13'd0;
      count_upper_next <= 13'd1;
    end
    else if (count_step) begin
      remaining_lower <= remaining_step[2:0];
      if (remaining_step[3]) begin
        remaining_upper <= remaining_upper_next;
        remaining_upper_next <= remaining_upper_next - 13'd1;
      end
      count_lower <= count_step_sum[2:0];
      if (count_step_sum[3]) begin
        count_upper <= count_upper_next;
        count_upper_next <= count_upper_next + 13'd1;
      end
    end
  end

  // numbering of one pass
  logic [3:0] selected;
  logic [3:0][1:0] offset;
  logic [3:0] candidate;
  logic [3:0] in_pass;
  logic [3:0] numbered;
  logic [3:0] ends;
  logic [3:0] error;
  logic [2:0] taken;
  logic ended;
  logic more;
  logic [1:0] next_start;
  logic pass_has;

  always_comb begin
    logic [2:0] seen;
    seen = 3'd0;
    for (int r = 0; r < 4; r++) begin
      selected[r] = (2'(r) >= start);
      offset[r] = seen[1:0];
      if (selected[r] && head_record_valid[r]) begin
        seen = seen + 3'd1;
      end
      through[r] = seen;
      candidate[r] = selected[r] && (head_last[r] || (head_record_valid[r] && reach[seen]));
    end
  end

  always_comb begin
    logic open;
    logic after_last;
    open = 1'b1;
    after_last = 1'b0;
    more = 1'b0;
    next_start = 2'd0;
    taken = through[3];
    for (int r = 0; r < 4; r++) begin
      in_pass[r] = selected[r] && open;
      numbered[r] = in_pass[r] && head_record_valid[r];
      ends[r] = in_pass[r] && candidate[r];
      error[r] = selected[r] && after_last && head_record_valid[r];
      if (selected[r] && !open && !after_last && (head_record_valid[r] || head_last[r])) begin
        more = 1'b1;
      end
      if (ends[r]) begin
        open = 1'b0;
        after_last = head_last[r];
        next_start = 2'(r + 1);
        taken = through[r];
      end
    end
    ended = (ends != 4'd0);
    pass_has = (numbered != 4'd0) || ended;
  end

  logic [13:0] region;
  logic [3:0][15:0] index;

  assign region = batch_open ? batch_region : head_region;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      index[r] = count_after[offset[r]];
    end
  end

  // pass register
  logic load;
  logic advance;

  assign load = head_valid && pass_has && (!pass_valid || pass_ready);
  assign advance = head_valid && (!pass_has || !pass_valid || pass_ready);
  assign pop = advance && !more;

  // the counters follow BATCH_LIMIT while no batch is open
  assign count_load = !batch_open && !(advance && !ended && (numbered != 4'd0)) || (advance && ended);
  assign count_step = advance && !ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 2'd0;
      batch_open <= 1'b0;
    end
    else if (advance) begin
      start <= more ? next_start : 2'd0;
      if (ended) begin
        batch_open <= 1'b0;
      end
      else if (numbered != 4'd0) begin
        batch_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (numbered != 4'd0)) begin
      batch_region <= region;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end
    else if (load) begin
      pass_valid <= 1'b1;
    end
    else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pass_numbered <= numbered;
      pass_end <= ended;
      pass_region <= region;
    end
  end

  cov_data_reg #(.WIDTH(4*96)) u_vertices (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load),
    .d(head_vertices),
    .q(pass_vertices)
  );

  cov_data_reg #(.WIDTH(4*16)) u_index (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load),
    .d(index),
    .q(pass_index)
  );

  // bounding box of each record, {y, x}
  logic [3:0][31:0] low;
  logic [3:0][31:0] high;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int a = 0; a < 2; a++) begin
        logic [15:0] v0;
        logic [15:0] v1;
        logic [15:0] v2;
        v0 = head_vertices[r][16*a +: 16];
        v1 = head_vertices[r][32 + 16*a +: 16];
        v2 = head_vertices[r][64 + 16*a +: 16];
        if ((v0 <= v1) && (v0 <= v2)) begin
          low[r][16*a +: 16] = v0;
        end
        else if (v1 <= v2) begin
          low[r][16*a +: 16] = v1;
        end
        else begin
          low[r][16*a +: 16] = v2;
        end
        if ((v0 >= v1) && (v0 >= v2)) begin
          high[r][16*a +: 16] = v0;
        end
        else if (v1 >= v2) begin
          high[r][16*a +: 16] = v1;
        end
        else begin
          high[r][16*a +: 16] = v2;
        end
      end
    end
  end

  cov_data_reg #(.WIDTH(4*64)) u_box (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load),
    .d({high, low}),
    .q({pass_high, pass_low})
  );

  // counter events
  logic [23:0] last_prim;
  logic [1:0] errors;

  always_comb begin
    last_prim = head_prim[0];
    for (int r = 1; r < 4; r++) begin
      if (numbered[r]) begin
        last_prim = head_prim[r];
      end
    end
    errors = 2'd0;
    for (int r = 1; r < 4; r++) begin
      errors = errors + 2'(error[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_triangles <= 3'd0;
      ev_protocol <= 2'd0;
      ev_batch <= 1'b0;
      ev_prim_valid <= 1'b0;
      ev_stall <= 1'b0;
    end
    else begin
      ev_triangles <= load ? taken : 3'd0;
      ev_protocol <= load ? errors : 2'd0;
      ev_batch <= load && ended;
      ev_prim_valid <= load && (numbered != 4'd0);
      ev_stall <= tri_valid && !tri_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load && (numbered != 4'd0)) begin
      ev_prim <= last_prim;
    end
  end

endmodule
