module grc_sync #(
  parameter int         WIDTH       = 1,
  parameter bit         HAS_RESET   = 1'b0,
  parameter bit         RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_first <= {WIDTH{RESET_VALUE}};
        stage_last  <= {WIDTH{RESET_VALUE}};
      end else begin
        stage_first <= async_in;
        stage_last  <= stage_first;
      end
    end
  end else begin : g_plain
    logic unused_reset;

    assign unused_reset = reset;

    always_ff @(posedge clk) begin
      stage_first <= async_in;
      stage_last  <= stage_first;
    end
  end

  assign sync_out = stage_last;

endmodule
