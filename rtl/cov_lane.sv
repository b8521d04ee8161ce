// Coverage lane. Each record is tested against the 64 samples of its tile with
// exact integer edge functions, and the hit mask is filtered through the
// covered mask of the record's slot. Setup runs relative to the tile's first
// sample: products in carry-save form, winding and top-left bias, then a clamp
// to 24 bits, so the sample test is a 3:2 level and a short sign.
module cov_lane
  import cov_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_batch_end,
  input  logic [VERTEX_BITS-1:0] in_tri,
  input  logic [INDEX_BITS-1:0]  in_index,
  input  logic [SLOT_BITS-1:0]   in_slot,
  input  logic [TILE_BITS-1:0]   in_tile_x,
  input  logic [TILE_BITS-1:0]   in_tile_y,

  output logic                   out_valid,
  output logic                   out_batch_end,
  output logic [63:0]            out_mask,
  output logic [INDEX_BITS-1:0]  out_index,
  output logic [SLOT_BITS-1:0]   out_slot,

  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  if (ROWS != 8) begin : gen_rows_check
    $error("cov_lane evaluates all 64 samples per cycle and supports ROWS = 8 only");
  end

  if (LANE_LATENCY != 5) begin : gen_latency_check
    $error("cov_lane has a pipeline of exactly 5 stages after its input register");
  end

  // chains are stitched after placement
  assign scan_out = 2'b00;

  localparam int SLOTS = 8;
  localparam int SELECT_COPIES = 4;

  // ------------------------------------------------------------------
  // Stage 1: input port registers
  // ------------------------------------------------------------------

  logic                   s1_valid;
  logic                   s1_batch_end;
  logic [VERTEX_BITS-1:0] s1_tri;
  logic [INDEX_BITS-1:0]  s1_index;
  logic [SLOT_BITS-1:0]   s1_slot;
  logic [TILE_BITS-1:0]   s1_tile_x;
  logic [TILE_BITS-1:0]   s1_tile_y;
  logic                   clk_s1_tri;
  logic                   clk_s1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_batch_end <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_batch_end <= in_batch_end;
    end
  end

  clock_gate u_gate_s1_tri (.clk(clk), .enable(in_valid), .test_en(scan_en), .gated_clk(clk_s1_tri));
  clock_gate u_gate_s1_tag (.clk(clk), .enable(in_valid), .test_en(scan_en), .gated_clk(clk_s1_tag));

  always_ff @(posedge clk_s1_tri) begin
    s1_tri <= in_tri;
  end

  always_ff @(posedge clk_s1_tag) begin
    s1_index <= in_index;
    s1_slot <= in_slot;
    s1_tile_x <= in_tile_x;
    s1_tile_y <= in_tile_y;
  end

  // ------------------------------------------------------------------
  // Stage 2: relative vertices and edge coefficients A, B
  // ------------------------------------------------------------------

  logic [2:0][16:0] vertex_x;
  logic [2:0][16:0] vertex_y;
  logic [2:0][16:0] edge_a;
  logic [2:0][16:0] edge_b;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      vertex_x[v] = {1'b0, s1_tri[32*v +: 16]} - {1'b0, s1_tile_x, 6'd4};
      vertex_y[v] = {1'b0, s1_tri[32*v+16 +: 16]} - {1'b0, s1_tile_y, 6'd4};
    end
    for (int k = 0; k < 3; k++) begin
      edge_a[k] = {1'b0, s1_tri[32*k+16 +: 16]} - {1'b0, s1_tri[32*((k+1)%3)+16 +: 16]};
      edge_b[k] = {1'b0, s1_tri[32*((k+1)%3) +: 16]} - {1'b0, s1_tri[32*k +: 16]};
    end
  end

  logic                  s2_valid;
  logic                  s2_batch_end;
  logic [2:0][16:0]      s2_vertex_x;
  logic [2:0][16:0]      s2_vertex_y;
  logic [2:0][16:0]      s2_edge_a;
  logic [2:0][16:0]      s2_edge_b;
  logic [INDEX_BITS-1:0] s2_index;
  logic [SLOT_BITS-1:0]  s2_slot;
  logic                  clk_s2_vertex;
  logic                  clk_s2_edge;

  // As synthesized, the two lowest and the two highest bits of every operand
  // reach well beyond the 17 products of a middle bit, up to 29 loads, so
  // these four bits get a second register that serves the upper half of the
  // products (bits 1:0 of a copy are operand bits 1:0, bits 3:2 are 16:15).
  (* keep = "true" *) logic [2:0][3:0] s2_vertex_x_copy;
  (* keep = "true" *) logic [2:0][3:0] s2_vertex_y_copy;
  (* keep = "true" *) logic [2:0][3:0] s2_edge_a_copy;
  (* keep = "true" *) logic [2:0][3:0] s2_edge_b_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_batch_end <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_batch_end <= s1_batch_end;
    end
  end

  clock_gate u_gate_s2_vertex (.clk(clk), .enable(s1_valid), .test_en(scan_en), .gated_clk(clk_s2_vertex));
  clock_gate u_gate_s2_edge (.clk(clk), .enable(s1_valid), .test_en(scan_en), .gated_clk(clk_s2_edge));

  always_ff @(posedge clk_s2_vertex) begin
    s2_vertex_x <= vertex_x;
    s2_vertex_y <= vertex_y;
    s2_index <= s1_index;
    s2_slot <= s1_slot;
    for (int k = 0; k < 3; k++) begin
      s2_vertex_x_copy[k] <= {vertex_x[k][16:15], vertex_x[k][1:0]};
      s2_vertex_y_copy[k] <= {vertex_y[k][16:15], vertex_y[k][1:0]};
    end
  end

  always_ff @(posedge clk_s2_edge) begin
    s2_edge_a <= edge_a;
    s2_edge_b <= edge_b;
    for (int k = 0; k < 3; k++) begin
      s2_edge_a_copy[k] <= {edge_a[k][16:15], edge_a[k][1:0]};
      s2_edge_b_copy[k] <= {edge_b[k][16:15], edge_b[k][1:0]};
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: D_k = A_k*X_a + B_k*Y_a in carry-save form (C_k = -D_k)
  // ------------------------------------------------------------------

  logic [2:0][33:0][33:0] product_rows;
  logic [2:0][1:0][33:0]  product_pair;

  // operand copies: the second shares the middle bits with the first
  function automatic logic [1:0][16:0] operand_copies(input logic [16:0] operand,
                                                      input logic [3:0]  end_copy);
    return {{end_copy[3:2], operand[14:2], end_copy[1:0]}, operand};
  endfunction

  for (genvar k = 0; k < 3; k++) begin : gen_products
    cov_lane_products u_products (
      .a   (operand_copies(s2_edge_a[k], s2_edge_a_copy[k])),
      .b   (operand_copies(s2_vertex_x[k], s2_vertex_x_copy[k])),
      .c   (operand_copies(s2_edge_b[k], s2_edge_b_copy[k])),
      .d   (operand_copies(s2_vertex_y[k], s2_vertex_y_copy[k])),
      .rows(product_rows[k])
    );

    cov_lane_csa #(.INPUTS(34), .OUTPUTS(2), .WIDTH(34)) u_reduce (
      .rows_in (product_rows[k]),
      .rows_out(product_pair[k])
    );
  end

  logic                  s3_valid;
  logic                  s3_batch_end;
  logic [INDEX_BITS-1:0] s3_index;
  logic [SLOT_BITS-1:0]  s3_slot;
  logic                  clk_s3_tag;
  logic [2:0][1:0][33:0] s3_product_of;
  logic [2:0][16:0]      s3_edge_a_of;
  logic [2:0][16:0]      s3_edge_b_of;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_batch_end <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_batch_end <= s2_batch_end;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_s3
    logic             clk_s3_edge;
    logic [1:0][33:0] s3_product;
    logic [16:0]      s3_edge_a;
    logic [16:0]      s3_edge_b;

    clock_gate u_gate_s3_edge (.clk(clk), .enable(s2_valid), .test_en(scan_en), .gated_clk(clk_s3_edge));

    always_ff @(posedge clk_s3_edge) begin
      s3_product <= product_pair[k];
      s3_edge_a <= s2_edge_a[k];
      s3_edge_b <= s2_edge_b[k];
    end

    assign s3_product_of[k] = s3_product;
    assign s3_edge_a_of[k] = s3_edge_a;
    assign s3_edge_b_of[k] = s3_edge_b;
  end

  clock_gate u_gate_s3_tag (.clk(clk), .enable(s2_valid), .test_en(scan_en), .gated_clk(clk_s3_tag));

  always_ff @(posedge clk_s3_tag) begin
    s3_index <= s2_index;
    s3_slot <= s2_slot;
  end

  // ------------------------------------------------------------------
  // Stage 4: D_k, winding and zero area from sum D = -area2, edge flags
  // ------------------------------------------------------------------

  logic [2:0][33:0] edge_d;
  logic [5:0][33:0] area_rows;
  logic [1:0][33:0] area_pair;
  logic [33:0]      area_sum;
  logic             area_negative;
  logic             area_zero;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      edge_d[k] = s3_product_of[k][0] + s3_product_of[k][1];
      area_rows[2*k] = s3_product_of[k][0];
      area_rows[2*k+1] = s3_product_of[k][1];
    end
  end

  cov_lane_csa #(.INPUTS(6), .OUTPUTS(2), .WIDTH(34)) u_area (
    .rows_in (area_rows),
    .rows_out(area_pair)
  );

  // area2 < 0 exactly when the sum of D is above 0
  always_comb begin
    area_sum = area_pair[0] + area_pair[1];
    area_zero = area_sum == '0;
    area_negative = !area_sum[33] && !area_zero;
  end

  logic                  s4_valid;
  logic                  s4_batch_end;
  logic                  s4_area_zero;
  logic [INDEX_BITS-1:0] s4_index;
  logic [SLOT_BITS-1:0]  s4_slot;
  logic                  clk_s4_tag;
  logic [2:0][33:0]      s4_edge_d_of;
  logic [2:0][16:0]      s4_edge_a_of;
  logic [2:0][16:0]      s4_edge_b_of;
  logic [2:0]            s4_a_zero_of;
  logic [2:0]            s4_b_zero_of;
  logic [2:0][5:0]       s4_negate_of;
  logic [2:0]            s4_edge_valid_of;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_batch_end <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_batch_end <= s3_batch_end;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_s4
    logic        clk_s4_edge;
    logic [33:0] s4_edge_d;
    logic [16:0] s4_edge_a;
    logic [16:0] s4_edge_b;
    logic        s4_a_zero;
    logic        s4_b_zero;

    // The winding flag reaches every bit of C', A and B, so each edge keeps
    // its own copies, two each for C', A and B.
    (* keep = "true" *) logic [5:0] s4_negate;

    // enable of this edge's eight row gates in stage 5
    (* keep = "true" *) logic s4_edge_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s4_edge_valid <= 1'b0;
      end else begin
        s4_edge_valid <= s3_valid;
      end
    end

    clock_gate u_gate_s4_edge (.clk(clk), .enable(s3_valid), .test_en(scan_en), .gated_clk(clk_s4_edge));

    always_ff @(posedge clk_s4_edge) begin
      s4_edge_d <= edge_d[k];
      s4_edge_a <= s3_edge_a_of[k];
      s4_edge_b <= s3_edge_b_of[k];
      s4_a_zero <= s3_edge_a_of[k] == '0;
      s4_b_zero <= s3_edge_b_of[k] == '0;
      s4_negate <= {6{area_negative}};
    end

    assign s4_edge_d_of[k] = s4_edge_d;
    assign s4_edge_a_of[k] = s4_edge_a;
    assign s4_edge_b_of[k] = s4_edge_b;
    assign s4_a_zero_of[k] = s4_a_zero;
    assign s4_b_zero_of[k] = s4_b_zero;
    assign s4_negate_of[k] = s4_negate;
    assign s4_edge_valid_of[k] = s4_edge_valid;
  end

  clock_gate u_gate_s4_tag (.clk(clk), .enable(s3_valid), .test_en(scan_en), .gated_clk(clk_s4_tag));

  always_ff @(posedge clk_s4_tag) begin
    s4_area_zero <= area_zero;
    s4_index <= s3_index;
    s4_slot <= s3_slot;
  end

  // ------------------------------------------------------------------
  // Stage 5: normalized C with top-left bias and clamp, A and B multiples
  // ------------------------------------------------------------------

  // Bits below 8 of the sample offsets are zero, so only C'[23:3] reaches the
  // sign of a sample sum; the replicated copies carry those bits alone.
  logic [2:0][20:0]      corner_value;
  logic [2:0][7:0][19:0] column_value;
  logic [2:0][7:0][19:0] row_value;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic        negate_c_low;
      logic        negate_c_high;
      logic        negate_a_low;
      logic        negate_a_high;
      logic        negate_b_low;
      logic        negate_b_high;
      logic        a_sign;
      logic        b_sign;
      logic        top_left;
      logic        increment;
      logic [33:0] c_sum;
      logic [23:3] c_clamped;
      logic [16:0] a_norm;
      logic [16:0] b_norm;
      logic [19:0] a_wide;
      logic [19:0] b_wide;
      logic [19:0] a_three;
      logic [19:0] b_three;
      logic [19:0] a_five;
      logic [19:0] b_five;
      logic [19:0] a_seven;
      logic [19:0] b_seven;

      // copies of the winding flag by the bits they flip
      negate_c_low = s4_negate_of[k][0];
      negate_c_high = s4_negate_of[k][1];
      negate_a_low = s4_negate_of[k][2];
      negate_a_high = s4_negate_of[k][3];
      negate_b_low = s4_negate_of[k][4];
      negate_b_high = s4_negate_of[k][5];

      // top or left edge after the winding is normalized
      a_sign = s4_edge_a_of[k][16];
      b_sign = s4_edge_b_of[k][16];
      if (negate_c_low) begin
        top_left = a_sign || (s4_a_zero_of[k] && b_sign);
      end else begin
        top_left = (!a_sign && !s4_a_zero_of[k]) || (s4_a_zero_of[k] && !b_sign && !s4_b_zero_of[k]);
      end

      // C = -D. With area2 >= 0, C' = -D - 1 + top_left = ~D + top_left.
      // Otherwise C' = D - !top_left = ~(~D + !top_left). Both are one
      // increment of ~D, inverted when the winding is negated, and the
      // inversion leaves the range test on bits 33:23 as it is.
      increment = top_left ^ negate_c_low;
      c_sum = ~s4_edge_d_of[k] + {33'd0, increment};

      // A record of zero area gets the lowest C' on edge 0, which no sample
      // offset can lift to zero, so it covers nothing.
      if (k == 0 && s4_area_zero) begin
        c_clamped = 21'h100000;
      end else if (c_sum[33:23] == '0 || c_sum[33:23] == '1) begin
        c_clamped = c_sum[23:3] ^ {{11{negate_c_high}}, {10{negate_c_low}}};
      end else if (c_sum[33] ^ negate_c_high) begin
        c_clamped = 21'h100000;
      end else begin
        c_clamped = 21'h0fffff;
      end
      corner_value[k] = c_clamped;

      // multiples of the normalized A and B
      a_norm = (s4_edge_a_of[k] ^ {{8{negate_a_high}}, {9{negate_a_low}}}) + {16'd0, negate_a_low};
      b_norm = (s4_edge_b_of[k] ^ {{8{negate_b_high}}, {9{negate_b_low}}}) + {16'd0, negate_b_low};
      a_wide = {{3{a_norm[16]}}, a_norm};
      b_wide = {{3{b_norm[16]}}, b_norm};
      a_three = a_wide + {a_wide[18:0], 1'b0};
      b_three = b_wide + {b_wide[18:0], 1'b0};
      a_five = a_wide + {a_wide[17:0], 2'b00};
      b_five = b_wide + {b_wide[17:0], 2'b00};
      a_seven = {a_wide[16:0], 3'b000} - a_wide;
      b_seven = {b_wide[16:0], 3'b000} - b_wide;

      column_value[k][0] = '0;
      column_value[k][1] = a_wide;
      column_value[k][2] = {a_wide[18:0], 1'b0};
      column_value[k][3] = a_three;
      column_value[k][4] = {a_wide[17:0], 2'b00};
      column_value[k][5] = a_five;
      column_value[k][6] = {a_three[18:0], 1'b0};
      column_value[k][7] = a_seven;
      row_value[k][0] = '0;
      row_value[k][1] = b_wide;
      row_value[k][2] = {b_wide[18:0], 1'b0};
      row_value[k][3] = b_three;
      row_value[k][4] = {b_wide[17:0], 2'b00};
      row_value[k][5] = b_five;
      row_value[k][6] = {b_three[18:0], 1'b0};
      row_value[k][7] = b_seven;
    end
  end

  logic                  s5_valid;
  logic                  s5_batch_end;
  logic [INDEX_BITS-1:0] s5_index;
  logic [SLOT_BITS-1:0]  s5_slot;
  logic                  clk_s5_tag;
  logic [2:0][7:0][1:0][20:0] s5_corner_of;
  logic [2:0][7:0][19:0]      s5_row_offset_of;
  logic [2:0][7:0][1:0][19:0] s5_column_offset_of;

  (* keep = "true" *) logic [SELECT_COPIES-1:0][SLOTS-1:0] s5_slot_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_batch_end <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_batch_end <= s4_batch_end;
    end
  end

  // Each sample row has its own copy of C' and of its row offset, and each
  // column its own offset, so that no register reaches more than 8 samples.
  // One gate serves the three copies of an edge and row. C' of a row and the
  // offset of a column are seen in two halves, columns or rows 0 to 3 and 4 to
  // 7, which differ only where a bit has a second register.
  for (genvar k = 0; k < 3; k++) begin : gen_s5_edge
    for (genvar j = 0; j < 8; j++) begin : gen_row
      logic clk_s5_row;

      (* keep = "true" *) logic [20:0] s5_corner;

      clock_gate u_gate_s5_row (.clk(clk), .enable(s4_edge_valid_of[k]), .test_en(scan_en), .gated_clk(clk_s5_row));

      always_ff @(posedge clk_s5_row) begin
        s5_corner <= corner_value[k];
      end

      assign s5_corner_of[k][j][0] = s5_corner;

      if (j > 0) begin : gen_offsets
        (* keep = "true" *) logic [19:0] s5_row_offset;
        (* keep = "true" *) logic [19:0] s5_column_offset;

        always_ff @(posedge clk_s5_row) begin
          s5_row_offset <= row_value[k][j];
          s5_column_offset <= column_value[k][j];
        end

        assign s5_corner_of[k][j][1] = s5_corner;
        assign s5_row_offset_of[k][j] = s5_row_offset;
        assign s5_column_offset_of[k][j][0] = s5_column_offset;

        // Synthesis feeds bits 5 and 11 of the first column offset straight
        // into the carry logic of every sample of the column, about 25 loads
        // each, so rows 4 to 7 read a second register of these two bits.
        if (j == 1) begin : gen_column_copy
          (* keep = "true" *) logic [1:0] s5_column_copy;

          always_ff @(posedge clk_s5_row) begin
            s5_column_copy <= {column_value[k][j][11], column_value[k][j][5]};
          end

          assign s5_column_offset_of[k][j][1] = {s5_column_offset[19:12], s5_column_copy[1], s5_column_offset[10:6],
                                                 s5_column_copy[0], s5_column_offset[4:0]};
        end else begin : gen_no_column_copy
          assign s5_column_offset_of[k][j][1] = s5_column_offset;
        end
      end else begin : gen_no_offsets
        // Row 0 adds no row offset, and synthesis builds the sign of each of
        // its samples straight from C'[19], about 35 loads, so columns 4 to
        // 7 read a second register of that bit.
        (* keep = "true" *) logic s5_corner_copy;

        always_ff @(posedge clk_s5_row) begin
          s5_corner_copy <= corner_value[k][19];
        end

        assign s5_corner_of[k][j][1] = {s5_corner[20], s5_corner_copy, s5_corner[18:0]};
        assign s5_row_offset_of[k][j] = '0;
        assign s5_column_offset_of[k][j] = '0;
      end
    end
  end

  clock_gate u_gate_s5_tag (.clk(clk), .enable(s4_valid), .test_en(scan_en), .gated_clk(clk_s5_tag));

  always_ff @(posedge clk_s5_tag) begin
    s5_index <= s4_index;
    s5_slot <= s4_slot;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        s5_slot_select[c][s] <= s4_slot == SLOT_BITS'(s);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 6: sample test, covered masks, output port registers
  // ------------------------------------------------------------------

  logic [2:0][7:0][21:0]      row_term;
  logic [2:0][7:0][1:0][21:0] column_term;
  logic [63:0]                hit;

  for (genvar k = 0; k < 3; k++) begin : gen_terms
    for (genvar n = 0; n < 8; n++) begin : gen_offset
      assign row_term[k][n] = {{2{s5_row_offset_of[k][n][19]}}, s5_row_offset_of[k][n]};
      for (genvar h = 0; h < 2; h++) begin : gen_half
        assign column_term[k][n][h] = {{2{s5_column_offset_of[k][n][h][19]}}, s5_column_offset_of[k][n][h]};
      end
    end
  end

  // sample (i, j): C' + i*A + j*B >= 0 on all three edges, one 3:2 level
  // ahead of the sign
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        logic [2:0] edge_inside;
        for (int k = 0; k < 3; k++) begin
          logic [21:0] corner;
          logic [21:0] column;
          logic [21:0] sample_sum;
          logic [21:0] sample_carry;
          logic        sample_sign;
          logic [20:0] sample_rest;

          corner = {s5_corner_of[k][j][i/4][20], s5_corner_of[k][j][i/4]};
          column = column_term[k][i][j/4];
          sample_sum = corner ^ row_term[k][j] ^ column;
          sample_carry = {(corner[20:0] & row_term[k][j][20:0]) | (corner[20:0] & column[20:0])
                          | (row_term[k][j][20:0] & column[20:0]), 1'b0};
          {sample_sign, sample_rest} = sample_sum + sample_carry;
          edge_inside[k] = !sample_sign;
        end
        hit[8*j+i] = &edge_inside;
      end
    end
  end

  logic [SLOTS-1:0][63:0] s6_covered_of;
  logic [63:0]            covered_now;
  logic [63:0]            visible;
  logic                   covered_keep;

  always_comb begin
    covered_now = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 64; b++) begin
        covered_now[b] = covered_now[b] | (s5_slot_select[b/16][s] & s6_covered_of[s][b]);
      end
    end
    visible = hit & ~covered_now;
  end

  // covered masks: cleared by reset and batch end, updated by their slot
  assign covered_keep = rst_n && !s5_batch_end;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_covered
    logic        covered_enable;
    logic        clk_s6_covered;
    logic [63:0] s6_covered;

    assign covered_enable = !covered_keep || (s5_valid && s5_slot_select[s/2][s]);

    clock_gate u_gate_s6_covered (.clk(clk), .enable(covered_enable), .test_en(scan_en), .gated_clk(clk_s6_covered));

    always_ff @(posedge clk_s6_covered) begin
      if (!covered_keep) begin
        s6_covered <= '0;
      end else begin
        s6_covered <= s6_covered | hit;
      end
    end

    assign s6_covered_of[s] = s6_covered;
  end

  logic                  s6_valid;
  logic                  s6_batch_end;
  logic [63:0]           s6_mask;
  logic [INDEX_BITS-1:0] s6_index;
  logic [SLOT_BITS-1:0]  s6_slot;
  logic                  output_enable;
  logic                  clk_s6_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_batch_end <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_batch_end <= s5_batch_end;
    end
  end

  // A record caught by reset must not reach the held outputs
  assign output_enable = s5_valid && rst_n;

  clock_gate u_gate_s6_out (.clk(clk), .enable(output_enable), .test_en(scan_en), .gated_clk(clk_s6_out));

  always_ff @(posedge clk_s6_out) begin
    s6_mask <= visible;
    s6_index <= s5_index;
    s6_slot <= s5_slot;
  end

  assign out_valid = s6_valid;
  assign out_batch_end = s6_batch_end;
  assign out_mask = s6_mask;
  assign out_index = s6_index;
  assign out_slot = s6_slot;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
