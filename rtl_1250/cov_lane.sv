// Coverage lane. Each record is tested against the 64 samples of its tile with
// exact integer edge functions, and the hit mask is filtered through the
// covered mask of the record's slot. Setup runs relative to the tile's first
// sample: products reduced to four carry-save rows, then D, the winding from
// the sum of D, and the top-left bias with a clamp to 24 bits. Each sample row
// then gets its base C' + j*B, so the sample test is the sign of one add.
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

  if (LANE_LATENCY != 6) begin : gen_latency_check
    $error("cov_lane has a pipeline of exactly 6 stages after its input register");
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

  // Every operand bit reaches 17 partial products. As synthesized, bits 0,
  // 15 and 16 of an operand reach 24 to 33 loads with the scan chain, so those
  // three bits have a second register, which serves the upper half of the
  // products; every other bit reaches at most 24 from one register.
  (* keep = "true" *) logic [2:0][2:0] s2_vertex_x_copy;
  (* keep = "true" *) logic [2:0][2:0] s2_vertex_y_copy;
  (* keep = "true" *) logic [2:0][2:0] s2_edge_a_copy;
  (* keep = "true" *) logic [2:0][2:0] s2_edge_b_copy;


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
    for (int v = 0; v < 3; v++) begin
      s2_vertex_x_copy[v] <= {vertex_x[v][16:15], vertex_x[v][0]};
      s2_vertex_y_copy[v] <= {vertex_y[v][16:15], vertex_y[v][0]};
    end
  end

  always_ff @(posedge clk_s2_edge) begin
    s2_edge_a <= edge_a;
    s2_edge_b <= edge_b;
    for (int k = 0; k < 3; k++) begin
      s2_edge_a_copy[k] <= {edge_a[k][16:15], edge_a[k][0]};
      s2_edge_b_copy[k] <= {edge_b[k][16:15], edge_b[k][0]};
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: D_k = A_k*X_a + B_k*Y_a as products, reduced to four rows
  // ------------------------------------------------------------------

  logic [2:0][33:0][33:0] product_rows;
  logic [2:0][3:0][33:0]  product_quad;

  // second copy of an operand: the copied bits, the rest from the register
  function automatic logic [16:0] with_copy(input logic [16:0] value, input logic [2:0] copy);
    return {copy[2:1], value[14:1], copy[0]};
  endfunction

  for (genvar k = 0; k < 3; k++) begin : gen_products
    cov_lane_products u_products (
      .a   ({with_copy(s2_edge_a[k], s2_edge_a_copy[k]), s2_edge_a[k]}),
      .b   ({with_copy(s2_vertex_x[k], s2_vertex_x_copy[k]), s2_vertex_x[k]}),
      .c   ({with_copy(s2_edge_b[k], s2_edge_b_copy[k]), s2_edge_b[k]}),
      .d   ({with_copy(s2_vertex_y[k], s2_vertex_y_copy[k]), s2_vertex_y[k]}),
      .rows(product_rows[k])
    );

    cov_lane_csa #(.INPUTS(34), .OUTPUTS(4), .WIDTH(34)) u_reduce (
      .rows_in (product_rows[k]),
      .rows_out(product_quad[k])
    );
  end

  logic                  s3_valid;
  logic                  s3_batch_end;
  logic [INDEX_BITS-1:0] s3_index;
  logic [SLOT_BITS-1:0]  s3_slot;
  logic                  clk_s3_tag;
  logic [2:0][3:0][33:0] s3_product_of;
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

  // Some bits of the four rows are zero for every operand: bits 1:0 of row 1,
  // bits 4:0 and 33 of row 2 and bits 14:0 of row 3. They get no register.
  for (genvar k = 0; k < 3; k++) begin : gen_s3
    logic         clk_s3_edge;
    logic [33:0]  s3_product_0;
    logic [33:2]  s3_product_1;
    logic [32:5]  s3_product_2;
    logic [33:15] s3_product_3;
    logic [16:0]  s3_edge_a;
    logic [16:0]  s3_edge_b;

    clock_gate u_gate_s3_edge (.clk(clk), .enable(s2_valid), .test_en(scan_en), .gated_clk(clk_s3_edge));

    always_ff @(posedge clk_s3_edge) begin
      s3_product_0 <= product_quad[k][0];
      s3_product_1 <= product_quad[k][1][33:2];
      s3_product_2 <= product_quad[k][2][32:5];
      s3_product_3 <= product_quad[k][3][33:15];
      s3_edge_a <= s2_edge_a[k];
      s3_edge_b <= s2_edge_b[k];
    end

    assign s3_product_of[k] = {{s3_product_3, 15'd0}, {1'b0, s3_product_2, 5'd0}, {s3_product_1, 2'd0}, s3_product_0};
    assign s3_edge_a_of[k] = s3_edge_a;
    assign s3_edge_b_of[k] = s3_edge_b;
  end

  clock_gate u_gate_s3_tag (.clk(clk), .enable(s2_valid), .test_en(scan_en), .gated_clk(clk_s3_tag));

  always_ff @(posedge clk_s3_tag) begin
    s3_index <= s2_index;
    s3_slot <= s2_slot;
  end

  // ------------------------------------------------------------------
  // Stage 4: last two 3:2 levels and D_k (C_k = -D_k)
  // ------------------------------------------------------------------

  logic [2:0][1:0][33:0] product_pair;
  logic [2:0][33:0]      edge_d;

  for (genvar k = 0; k < 3; k++) begin : gen_pairs
    cov_lane_csa #(.INPUTS(4), .OUTPUTS(2), .WIDTH(34)) u_finish (
      .rows_in (s3_product_of[k]),
      .rows_out(product_pair[k])
    );

    assign edge_d[k] = product_pair[k][0] + product_pair[k][1];
  end

  logic                  s4_valid;
  logic                  s4_batch_end;
  logic [INDEX_BITS-1:0] s4_index;
  logic [SLOT_BITS-1:0]  s4_slot;
  logic                  clk_s4_tag;
  logic [2:0][33:0]      s4_edge_d_of;
  logic [2:0][16:0]      s4_edge_a_of;
  logic [2:0][16:0]      s4_edge_b_of;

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

    clock_gate u_gate_s4_edge (.clk(clk), .enable(s3_valid), .test_en(scan_en), .gated_clk(clk_s4_edge));

    always_ff @(posedge clk_s4_edge) begin
      s4_edge_d <= edge_d[k];
      s4_edge_a <= s3_edge_a_of[k];
      s4_edge_b <= s3_edge_b_of[k];
    end

    assign s4_edge_d_of[k] = s4_edge_d;
    assign s4_edge_a_of[k] = s4_edge_a;
    assign s4_edge_b_of[k] = s4_edge_b;
  end

  clock_gate u_gate_s4_tag (.clk(clk), .enable(s3_valid), .test_en(scan_en), .gated_clk(clk_s4_tag));

  always_ff @(posedge clk_s4_tag) begin
    s4_index <= s3_index;
    s4_slot <= s3_slot;
  end

  // ------------------------------------------------------------------
  // Stage 5: winding and zero area from sum D = -area2, top-left
  // increment, negated C, A and B
  // ------------------------------------------------------------------

  logic [2:0][33:0] area_rows;
  logic [1:0][33:0] area_pair;
  logic [33:0]      area_sum;
  logic             area_negative;
  logic             area_zero;

  assign area_rows = s4_edge_d_of;

  cov_lane_csa #(.INPUTS(3), .OUTPUTS(2), .WIDTH(34)) u_area (
    .rows_in (area_rows),
    .rows_out(area_pair)
  );

  // area2 < 0 exactly when the sum of D is above 0
  always_comb begin
    area_sum = area_pair[0] + area_pair[1];
    area_zero = area_sum == '0;
    area_negative = !area_sum[33] && !area_zero;
  end

  // Stage 6 takes D or C = -D, and A and B or their negations, by the
  // winding. The negations are formed here, beside the area sum, and so is
  // the choice between D and C.
  logic [2:0][33:0] edge_c;
  logic [2:0][16:0] minus_a;
  logic [2:0][16:0] minus_b;
  logic [2:0]       increment;
  logic [2:0]       d_in_range;
  logic [2:0]       c_in_range;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic a_sign;
      logic b_sign;
      logic a_zero;
      logic b_zero;
      logic top_left_kept;
      logic top_left_negated;

      edge_c[k] = ~s4_edge_d_of[k] + 34'd1;
      minus_a[k] = ~s4_edge_a_of[k] + 17'd1;
      minus_b[k] = ~s4_edge_b_of[k] + 17'd1;

      // top or left edge after the winding is normalized, for either winding
      a_sign = s4_edge_a_of[k][16];
      b_sign = s4_edge_b_of[k][16];
      a_zero = s4_edge_a_of[k] == '0;
      b_zero = s4_edge_b_of[k] == '0;
      top_left_kept = (!a_sign && !a_zero) || (a_zero && !b_sign && !b_zero);
      top_left_negated = a_sign || (a_zero && b_sign);

      // C = -D. With area2 >= 0, C' = -D - 1 + top_left = ~D + top_left.
      // Otherwise C' = D - !top_left = ~(~D + !top_left). Both are ~D or
      // ~D + 1 = C, inverted when the winding is negated, and the inversion
      // leaves the range test on bits 33:23 as it is.
      increment[k] = area_negative ? !top_left_negated : top_left_kept;
      d_in_range[k] = s4_edge_d_of[k][33:23] == '0 || s4_edge_d_of[k][33:23] == '1;
      c_in_range[k] = edge_c[k][33:23] == '0 || edge_c[k][33:23] == '1;
    end
  end

  logic                  s5_valid;
  logic                  s5_batch_end;
  logic                  s5_area_zero;
  logic [INDEX_BITS-1:0] s5_index;
  logic [SLOT_BITS-1:0]  s5_slot;
  logic                  clk_s5_tag;
  logic [2:0][23:3]      s5_edge_d_of;
  logic [2:0][23:3]      s5_edge_c_of;
  logic [2:0]            s5_d_sign_of;
  logic [2:0]            s5_c_sign_of;
  logic [2:0]            s5_d_in_range_of;
  logic [2:0]            s5_c_in_range_of;
  logic [2:0][16:0]      s5_edge_a_of;
  logic [2:0][16:0]      s5_edge_b_of;
  logic [2:0][16:0]      s5_minus_a_of;
  logic [2:0][16:0]      s5_minus_b_of;
  logic [2:0][5:0]       s5_negate_of;
  logic [2:0][3:0]       s5_increment_of;
  logic [2:0]            s5_edge_valid_of;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_batch_end <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_batch_end <= s4_batch_end;
    end
  end

  // Only bits 23:3 and the sign of D and C go on; the range test of the
  // bits between is made here.
  for (genvar k = 0; k < 3; k++) begin : gen_s5
    logic        clk_s5_edge;
    logic [23:3] s5_edge_d;
    logic [23:3] s5_edge_c;
    logic        s5_d_sign;
    logic        s5_c_sign;
    logic        s5_d_in_range;
    logic        s5_c_in_range;
    logic [16:0] s5_edge_a;
    logic [16:0] s5_edge_b;
    logic [16:0] s5_minus_a;
    logic [16:0] s5_minus_b;

    // The winding flag reaches every bit of C', A and B, so each edge keeps
    // its own copies, two each for C', A and B. The increment chooses 23
    // bits of C' and reaches them up to 26 times as synthesized, so it has
    // four copies.
    (* keep = "true" *) logic [5:0] s5_negate;
    (* keep = "true" *) logic [3:0] s5_increment;

    // enable of this edge's eight row gates in stage 6
    (* keep = "true" *) logic s5_edge_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s5_edge_valid <= 1'b0;
      end else begin
        s5_edge_valid <= s4_valid;
      end
    end

    clock_gate u_gate_s5_edge (.clk(clk), .enable(s4_valid), .test_en(scan_en), .gated_clk(clk_s5_edge));

    always_ff @(posedge clk_s5_edge) begin
      s5_edge_d <= s4_edge_d_of[k][23:3];
      s5_edge_c <= edge_c[k][23:3];
      s5_d_sign <= s4_edge_d_of[k][33];
      s5_c_sign <= edge_c[k][33];
      s5_d_in_range <= d_in_range[k];
      s5_c_in_range <= c_in_range[k];
      s5_edge_a <= s4_edge_a_of[k];
      s5_edge_b <= s4_edge_b_of[k];
      s5_minus_a <= minus_a[k];
      s5_minus_b <= minus_b[k];
      s5_negate <= {6{area_negative}};
      s5_increment <= {4{increment[k]}};
    end

    assign s5_edge_d_of[k] = s5_edge_d;
    assign s5_edge_c_of[k] = s5_edge_c;
    assign s5_d_sign_of[k] = s5_d_sign;
    assign s5_c_sign_of[k] = s5_c_sign;
    assign s5_d_in_range_of[k] = s5_d_in_range;
    assign s5_c_in_range_of[k] = s5_c_in_range;
    assign s5_edge_a_of[k] = s5_edge_a;
    assign s5_edge_b_of[k] = s5_edge_b;
    assign s5_minus_a_of[k] = s5_minus_a;
    assign s5_minus_b_of[k] = s5_minus_b;
    assign s5_negate_of[k] = s5_negate;
    assign s5_increment_of[k] = s5_increment;
    assign s5_edge_valid_of[k] = s5_edge_valid;
  end

  clock_gate u_gate_s5_tag (.clk(clk), .enable(s4_valid), .test_en(scan_en), .gated_clk(clk_s5_tag));

  always_ff @(posedge clk_s5_tag) begin
    s5_area_zero <= area_zero;
    s5_index <= s4_index;
    s5_slot <= s4_slot;
  end

  // ------------------------------------------------------------------
  // Stage 6: normalized C with top-left bias and clamp, row bases C' + j*B,
  // column offsets i*A
  // ------------------------------------------------------------------

  // Bits below 8 of the sample offsets are zero, so only C'[23:3] reaches the
  // sign of a sample sum.
  logic [2:0][7:0][21:0] row_base;
  logic [2:0][7:0][19:0] column_value;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic        negate_c_low;
      logic        negate_c_high;
      logic        negate_a_low;
      logic        negate_a_high;
      logic        negate_b_low;
      logic        negate_b_high;
      logic [3:0]  increment_copy;
      logic        c_sign;
      logic        in_range;
      logic [23:3] c_value;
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
      logic [7:0][19:0] row_value;

      // copies of the winding flag and the increment by the bits they reach
      negate_c_low = s5_negate_of[k][0];
      negate_c_high = s5_negate_of[k][1];
      negate_a_low = s5_negate_of[k][2];
      negate_a_high = s5_negate_of[k][3];
      negate_b_low = s5_negate_of[k][4];
      negate_b_high = s5_negate_of[k][5];
      increment_copy = s5_increment_of[k];

      // ~D + increment before the clamp
      c_value[8:3] = increment_copy[0] ? s5_edge_c_of[k][8:3] : ~s5_edge_d_of[k][8:3];
      c_value[14:9] = increment_copy[1] ? s5_edge_c_of[k][14:9] : ~s5_edge_d_of[k][14:9];
      c_value[20:15] = increment_copy[2] ? s5_edge_c_of[k][20:15] : ~s5_edge_d_of[k][20:15];
      c_value[23:21] = increment_copy[3] ? s5_edge_c_of[k][23:21] : ~s5_edge_d_of[k][23:21];
      c_sign = increment_copy[3] ? s5_c_sign_of[k] : !s5_d_sign_of[k];
      in_range = increment_copy[3] ? s5_c_in_range_of[k] : s5_d_in_range_of[k];

      // A record of zero area gets the lowest C' on edge 0, which no sample
      // offset can lift to zero, so it covers nothing.
      if (k == 0 && s5_area_zero) begin
        c_clamped = 21'h100000;
      end else if (in_range) begin
        c_clamped = c_value ^ {{11{negate_c_high}}, {10{negate_c_low}}};
      end else if (c_sign ^ negate_c_high) begin
        c_clamped = 21'h100000;
      end else begin
        c_clamped = 21'h0fffff;
      end

      // multiples of the normalized A and B
      a_norm = {negate_a_high ? s5_minus_a_of[k][16:9] : s5_edge_a_of[k][16:9],
                negate_a_low ? s5_minus_a_of[k][8:0] : s5_edge_a_of[k][8:0]};
      b_norm = {negate_b_high ? s5_minus_b_of[k][16:9] : s5_edge_b_of[k][16:9],
                negate_b_low ? s5_minus_b_of[k][8:0] : s5_edge_b_of[k][8:0]};
      a_wide = {{3{a_norm[16]}}, a_norm};
      a_three = a_wide + {a_wide[18:0], 1'b0};
      a_five = a_wide + {a_wide[17:0], 2'b00};
      a_seven = {a_wide[16:0], 3'b000} - a_wide;

      column_value[k][0] = '0;
      column_value[k][1] = a_wide;
      column_value[k][2] = {a_wide[18:0], 1'b0};
      column_value[k][3] = a_three;
      column_value[k][4] = {a_wide[17:0], 2'b00};
      column_value[k][5] = a_five;
      column_value[k][6] = {a_three[18:0], 1'b0};
      column_value[k][7] = a_seven;

      b_wide = {{3{b_norm[16]}}, b_norm};
      b_three = b_wide + {b_wide[18:0], 1'b0};
      b_five = b_wide + {b_wide[17:0], 2'b00};
      b_seven = {b_wide[16:0], 3'b000} - b_wide;

      row_value[0] = '0;
      row_value[1] = b_wide;
      row_value[2] = {b_wide[18:0], 1'b0};
      row_value[3] = b_three;
      row_value[4] = {b_wide[17:0], 2'b00};
      row_value[5] = b_five;
      row_value[6] = {b_three[18:0], 1'b0};
      row_value[7] = b_seven;

      // row base of row j: C' + j*B, 22 bits like every sample sum
      for (int j = 0; j < 8; j++) begin
        row_base[k][j] = {c_clamped[23], c_clamped} + {{2{row_value[j][19]}}, row_value[j]};
      end
    end
  end

  logic                  s6_valid;
  logic                  s6_batch_end;
  logic [INDEX_BITS-1:0] s6_index;
  logic [SLOT_BITS-1:0]  s6_slot;
  logic                  clk_s6_tag;
  logic [2:0][7:0][21:0]      s6_row_base_of;
  logic [2:0][7:0][1:0][19:0] s6_column_offset_of;

  (* keep = "true" *) logic [SELECT_COPIES-1:0][SLOTS-1:0] s6_slot_select;

  // Reset reaches the covered masks in stage 7 a cycle late, from this
  // register, so that the reset port reaches no clock gate of the masks.
  // Reset lasts 8 cycles or more, so the masks are still clear when it ends.
  logic s6_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_batch_end <= 1'b0;
      s6_in_reset <= 1'b1;
    end else begin
      s6_valid <= s5_valid;
      s6_batch_end <= s5_batch_end;
      s6_in_reset <= 1'b0;
    end
  end

  // Each sample row has its own row base and each column its own offset, so
  // that no register reaches more than 8 samples. One gate serves the row base
  // and column offset of an edge and index.
  for (genvar k = 0; k < 3; k++) begin : gen_s6_edge
    for (genvar j = 0; j < 8; j++) begin : gen_row
      logic clk_s6_row;

      (* keep = "true" *) logic [21:0] s6_row_base;

      clock_gate u_gate_s6_row (.clk(clk), .enable(s5_edge_valid_of[k]), .test_en(scan_en), .gated_clk(clk_s6_row));

      always_ff @(posedge clk_s6_row) begin
        s6_row_base <= row_base[k][j];
      end

      assign s6_row_base_of[k][j] = s6_row_base;

      if (j > 0) begin : gen_offsets
        // the offsets of columns 2, 4 and 6 end in zeros that get no register
        localparam int ZEROS = (j == 4) ? 2 : (j % 2 == 0) ? 1 : 0;

        (* keep = "true" *) logic [19:ZEROS] s6_column_offset;

        // As synthesized, the sign tests of a column reach most bits of its
        // offset 20 to 29 times, and the scan chain adds one more load, so
        // rows 4 to 7 read a second register of the whole offset.
        (* keep = "true" *) logic [19:ZEROS] s6_column_copy;

        always_ff @(posedge clk_s6_row) begin
          s6_column_offset <= column_value[k][j][19:ZEROS];
          s6_column_copy <= column_value[k][j][19:ZEROS];
        end

        if (ZEROS > 0) begin : gen_zeros
          assign s6_column_offset_of[k][j][0] = {s6_column_offset, ZEROS'(0)};
          assign s6_column_offset_of[k][j][1] = {s6_column_copy, ZEROS'(0)};
        end else begin : gen_full
          assign s6_column_offset_of[k][j][0] = s6_column_offset;
          assign s6_column_offset_of[k][j][1] = s6_column_copy;
        end
      end else begin : gen_no_offsets
        assign s6_column_offset_of[k][j] = '0;
      end
    end
  end

  clock_gate u_gate_s6_tag (.clk(clk), .enable(s5_valid), .test_en(scan_en), .gated_clk(clk_s6_tag));

  always_ff @(posedge clk_s6_tag) begin
    s6_index <= s5_index;
    s6_slot <= s5_slot;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        s6_slot_select[c][s] <= s5_slot == SLOT_BITS'(s);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 7: sample test, covered masks, output port registers
  // ------------------------------------------------------------------

  logic [63:0] hit;

  // sample (i, j): row base j + i*A >= 0 on all three edges
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        logic [2:0] edge_inside;
        for (int k = 0; k < 3; k++) begin
          logic [19:0] offset;
          logic [21:0] sample_sum;

          offset = s6_column_offset_of[k][i][j/4];
          sample_sum = s6_row_base_of[k][j] + {{2{offset[19]}}, offset};
          edge_inside[k] = !sample_sum[21];
        end
        hit[8*j+i] = &edge_inside;
      end
    end
  end

  logic [SLOTS-1:0][63:0] s7_covered_of;
  logic [63:0]            covered_now;
  logic [63:0]            visible;
  logic                   covered_keep;

  always_comb begin
    covered_now = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 64; b++) begin
        covered_now[b] = covered_now[b] | (s6_slot_select[b/16][s] & s7_covered_of[s][b]);
      end
    end
    visible = hit & ~covered_now;
  end

  // covered masks: cleared by reset and batch end, updated by their slot
  assign covered_keep = !s6_in_reset && !s6_batch_end;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_covered
    logic        covered_enable;
    logic        clk_s7_covered;
    logic [63:0] s7_covered;

    assign covered_enable = !covered_keep || (s6_valid && s6_slot_select[s/2][s]);

    clock_gate u_gate_s7_covered (.clk(clk), .enable(covered_enable), .test_en(scan_en), .gated_clk(clk_s7_covered));

    always_ff @(posedge clk_s7_covered) begin
      if (!covered_keep) begin
        s7_covered <= '0;
      end else begin
        s7_covered <= s7_covered | hit;
      end
    end

    assign s7_covered_of[s] = s7_covered;
  end

  logic                  s7_valid;
  logic                  s7_batch_end;
  logic [63:0]           s7_mask;
  logic [INDEX_BITS-1:0] s7_index;
  logic [SLOT_BITS-1:0]  s7_slot;
  logic                  output_enable;
  logic                  clk_s7_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_batch_end <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_batch_end <= s6_batch_end;
    end
  end

  // A record caught by reset must not reach the held outputs
  assign output_enable = s6_valid && rst_n;

  clock_gate u_gate_s7_out (.clk(clk), .enable(output_enable), .test_en(scan_en), .gated_clk(clk_s7_out));

  always_ff @(posedge clk_s7_out) begin
    s7_mask <= visible;
    s7_index <= s6_index;
    s7_slot <= s6_slot;
  end

  assign out_valid = s7_valid;
  assign out_batch_end = s7_batch_end;
  assign out_mask = s7_mask;
  assign out_index = s7_index;
  assign out_slot = s7_slot;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
