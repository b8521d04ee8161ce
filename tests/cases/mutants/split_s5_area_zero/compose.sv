// split_properties over free values of one record, with the record's values
// as stage 4 can hold them. The stage-6 registers take the values that
// properties 0 and 1 give them for area2 >= 0, which property 4 gives a
// record of zero area; the lane's hit is free. With CHECK = 6, properties 2
// to 5 are assumed and the record is of zero area, so a pass shows that
// together they leave no hit.
module split_compose
  import split_record::*;
#(
  parameter int CHECK = 6
) (
  input logic [2:0][33:0]           record_d,
  input logic [2:0][16:0]           record_a,
  input logic [2:0][16:0]           record_b,
  input logic                       record_zero,
  input logic                       record_negative,
  input logic [63:0]                hit
);

  localparam int NO_HIT = 6;

  logic [2:0][7:0][21:0]      row_base;
  logic [2:0][7:0][1:0][19:0] column_offset;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [20:0] clamped;
      clamped = saturated(corner(record_d[k], record_a[k], record_b[k]));
      for (int j = 0; j < 8; j++) begin
        logic [19:0] row;
        row = multiple(record_b[k], j);
        row_base[k][j] = {clamped[20], clamped} + {{2{row[19]}}, row};
        column_offset[k][j][0] = multiple(record_a[k], j);
        column_offset[k][j][1] = multiple(record_a[k], j);
      end
    end
  end

  logic [2:0][7:0]      columns_hold;
  logic [2:0][7:0]      rows_hold;
  logic [2:0][7:0][7:0] signs_hold;
  logic [7:0][7:0]      hit_holds;
  logic                 area_holds;
  logic [7:0][7:0]      fill_rule_holds;
  logic                 no_hit_holds;
  logic [6:0]           holds;

  assign holds = {no_hit_holds, &fill_rule_holds, area_holds, &hit_holds, &signs_hold,
                  &rows_hold, &columns_hold};

  split_properties u_properties (
    .record_d       (record_d),
    .record_a       (record_a),
    .record_b       (record_b),
    .record_zero    (record_zero),
    .record_negative(record_negative),
    .row_base       (row_base),
    .column_offset  (column_offset),
    .hit            (hit),
    .columns_hold   (columns_hold),
    .rows_hold      (rows_hold),
    .signs_hold     (signs_hold),
    .hit_holds      (hit_holds),
    .area_holds     (area_holds),
    .fill_rule_holds(fill_rule_holds),
    .no_hit_holds   (no_hit_holds)
  );

  always_comb begin
    assume (closed(record_a) && closed(record_b));
    for (int k = 0; k < 3; k++) begin
      assume (within_bound(record_d[k]));
    end
    if (CHECK == NO_HIT) begin
      assume (record_zero);
      assume (area_holds);
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 8; j++) begin
          for (int i = 0; i < 8; i++) begin
            assume (signs_hold[k][j][i]);
          end
        end
      end
      for (int j = 0; j < 8; j++) begin
        for (int i = 0; i < 8; i++) begin
          assume (hit_holds[j][i]);
          assume (fill_rule_holds[j][i]);
        end
      end
    end
    assert (holds[CHECK]);
  end

endmodule
