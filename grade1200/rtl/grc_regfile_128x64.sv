module grc_regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Each port's clock runs only in a cycle with that port's enable high, since the macro takes its clock
  // energy on every edge whatever the enable is. The enables stay on ren_in and wen_in, so the macro
  // acts as with a free clock. The scan enable opens both gates, as it does every gate of the block.
  logic read_clock;
  logic write_clock;

  grc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  grc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
