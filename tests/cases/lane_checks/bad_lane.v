// Small lane of SLVT cells that breaks each lane rule: in_a takes two
// registers to its output and in_b one, and mid drives 27 loads.
module bad_lane (
  input  clk,
  input  in_a,
  input  in_b,
  output out_a,
  output out_b
);

  wire first_a;
  wire first_b;
  wire mid;
  wire mid_buffered;

  DFFHQNx1_ASAP7_75t_SL first_a_reg (.CLK(clk), .D(in_a), .QN(first_a));
  DFFHQNx1_ASAP7_75t_SL first_b_reg (.CLK(clk), .D(in_b), .QN(first_b));
  DFFHQNx1_ASAP7_75t_SL mid_reg (.CLK(clk), .D(first_a), .QN(mid));
  DFFHQNx1_ASAP7_75t_SL out_a_reg (.CLK(clk), .D(mid), .QN(out_a));
  DFFHQNx1_ASAP7_75t_SL out_b_reg (.CLK(clk), .D(first_b), .QN(out_b));

  BUFx2_ASAP7_75t_R mid_buffer (.A(mid), .Y(mid_buffered));
  NAND2xp5_ASAP7_75t_SL load_0 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_1 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_2 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_3 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_4 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_5 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_6 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_7 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_8 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_9 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_10 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_11 (.A(mid_buffered), .B(mid_buffered), .Y());
  NAND2xp5_ASAP7_75t_SL load_12 (.A(mid_buffered), .B(mid_buffered), .Y());

endmodule
