// Revision code held in tie cells
//
// Every bit has a tie-high and a tie-low cell of its own, and its wire starts
// at one of the two. A new code therefore needs new metal and vias only, and
// the cells keep their names through synthesis and layout (u_revision.*).
module cov_revision
  import cov_pkg::*;
(
  output logic [31:0] code
);

  localparam logic [31:0] CODE = {ENGINE_CODE, REVISION_MAJOR, REVISION_MINOR};

  for (genvar index = 0; index < 32; index++) begin : g_bit
    (* keep = "true" *) logic high;
    (* keep = "true" *) logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    if (CODE[index]) begin : g_one
      assign code[index] = high;
    end else begin : g_zero
      assign code[index] = low;
    end
  end

endmodule
