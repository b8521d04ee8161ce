// Test bypass of one reset synchronizer
//
// Built from library cells so that synthesis can't add a consensus term,
// which would keep the raw reset on a path to the core registers in
// functional mode, where test_mode is 0.
module reset_bypass (
  input  logic test_mode,
  input  logic bypass_n,
  input  logic synced_n,
  output logic reset_n
);

  logic functional;

  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(bypass_n),
    .B1(functional),
    .B2(synced_n),
    .Y(reset_n)
  );

endmodule
