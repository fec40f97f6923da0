// ID[7:0]: each bit is a tie-high and a tie-low cell side by side, the bit's net on one of them and the
// other's output open, so that a new revision moves nets between the two in metal alone
module grc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[b] = VALUE[b] ? high : low;
  end

endmodule
