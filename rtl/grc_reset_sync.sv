module grc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage_first;
  logic stage_last;

  // assertion is sampled too, so the clock must run while the pin is low
  always_ff @(posedge clk) begin
    stage_first <= ~reset_n;
    stage_last  <= stage_first;
  end

  // The bypass stays a gate of its own. Merged into one cell with the mux, the pin would appear to reach
  // every flip-flop in functional mode.
  (* keep *) logic bypass;

  assign bypass = test_mode & ~reset_n;
  assign reset  = bypass | (~test_mode & stage_last);

endmodule
