module grc_line_pipe (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic [511:0] head_data,
  input  logic         line_pop,
  input  logic         stage2_load,
  input  logic         pass_load,
  output logic [511:0] word_bus
);

  logic         stage1_clock;
  logic         stage2_clock;
  logic         pass_clock;
  logic [511:0] stage1_data;
  logic [511:0] stage2_data;
  logic [511:0] pass_data;

  // list read stage
  grc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (line_pop),
    .test_enable (scan_enable),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= head_data;
  end

  // list register stage
  grc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_enable),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
  end

  // pass stage, held through replays
  grc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_enable),
    .gated_clk   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_data <= stage2_data;
  end

  assign word_bus = pass_data;

endmodule
