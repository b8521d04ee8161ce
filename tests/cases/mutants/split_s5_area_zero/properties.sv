// The lemma's properties over one record and the stage-6 registers that it
// loads, one bit per instance: 0 column offsets, 1 row bases, 2 signs, 3 hit,
// 4 area, 5 fill rule, 6 no hit. The first three hold with area2 >= 0.
// split_lemma evaluates them on the lane, split_compose on free values.
module split_properties
  import split_record::*;
(
  input  logic [2:0][33:0]           record_d,
  input  logic [2:0][16:0]           record_a,
  input  logic [2:0][16:0]           record_b,
  input  logic                       record_zero,
  input  logic                       record_negative,
  input  logic [2:0][7:0][21:0]      row_base,
  input  logic [2:0][7:0][1:0][19:0] column_offset,
  input  logic [63:0]                hit,
  output logic [2:0][7:0]            columns_hold,
  output logic [2:0][7:0]            rows_hold,
  output logic [2:0][7:0][7:0]       signs_hold,
  output logic [7:0][7:0]            hit_holds,
  output logic                       area_holds,
  output logic [7:0][7:0]            fill_rule_holds,
  output logic                       no_hit_holds
);

  // sample test of each edge from the stage-6 registers: [edge][row][column]
  logic [2:0][7:0][7:0] edge_in;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          logic [19:0] offset;
          logic [21:0] sum;
          offset = column_offset[k][i][j/4];
          sum = row_base[k][j] + {{2{offset[19]}}, offset};
          edge_in[k][j][i] = !sum[21];
        end
      end
    end
  end

  // stage 6 holds i * A and clamp(corner) + j * B, and their sum has the
  // sign of the exact edge value
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [20:0] clamped;
      clamped = saturated(corner(record_d[k], record_a[k], record_b[k]));
      for (int i = 0; i < 8; i++) begin
        columns_hold[k][i] = record_negative
                             || (column_offset[k][i][0] == multiple(record_a[k], i)
                                 && column_offset[k][i][1] == multiple(record_a[k], i));
      end
      for (int j = 0; j < 8; j++) begin
        logic [19:0] row;
        row = multiple(record_b[k], j);
        rows_hold[k][j] = record_negative
                          || row_base[k][j] == {clamped[20], clamped} + {{2{row[19]}}, row};
        for (int i = 0; i < 8; i++) begin
          logic [19:0] column;
          logic [21:0] sum;
          logic [39:0] value;
          column = multiple(record_a[k], i);
          sum = ({clamped[20], clamped} + {{2{row[19]}}, row}) + {{2{column[19]}}, column};
          value = sample_value(record_d[k], record_a[k], record_b[k], i, j);
          signs_hold[k][j][i] = !within_bound(record_d[k]) || sum[21] == value[39];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        hit_holds[j][i] = hit[8*j+i] == (edge_in[0][j][i] && edge_in[1][j][i] && edge_in[2][j][i]);
      end
    end
    area_holds = !record_zero || (area_sum(record_d) == 40'd0 && !record_negative);
  end

  always_comb begin
    logic closed_record;
    closed_record = area_sum(record_d) == 40'd0 && closed(record_a) && closed(record_b)
                    && within_bound(record_d[0]) && within_bound(record_d[1])
                    && within_bound(record_d[2]);
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        logic [2:0] outside;
        for (int k = 0; k < 3; k++) begin
          logic [39:0] value;
          value = sample_value(record_d[k], record_a[k], record_b[k], i, j);
          outside[k] = value[39];
        end
        fill_rule_holds[j][i] = !closed_record || outside != 3'b000;
      end
    end
    no_hit_holds = !record_zero || hit == '0;
  end

endmodule
