module grc_regfile_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_clock_enable,
  input  logic        write_clock_enable,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // Each port's clock runs only in a cycle with its clock enable high, since the macro takes its clock
  // energy on every edge whatever ren and wen are. A clock enable is formed from registers alone and is
  // high whenever its port enable is, which stays the exact enable on ren_in and wen_in.
  logic read_clock;
  logic write_clock;

  grc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  grc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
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
