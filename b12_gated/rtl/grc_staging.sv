module grc_staging #(
  parameter int NUM_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    scan_enable,
  input  logic [NUM_BANKS-1:0]    write_enable,
  input  logic [NUM_BANKS*7-1:0]  write_address,
  input  logic [NUM_BANKS*64-1:0] write_data,
  input  logic                    read_clock_enable,
  input  logic                    read_enable,
  input  logic [6:0]              read_address,
  output logic [NUM_BANKS*64-1:0] read_data
);

  // the bank's registered write enable clocks its own write port
  grc_regfile_128x64 u_regfile [NUM_BANKS-1:0] (
    .clk                (clk),
    .test_enable        (scan_enable),
    .read_clock_enable  (read_clock_enable),
    .write_clock_enable (write_enable),
    .ren                (read_enable),
    .raddr              (read_address),
    .rdata              (read_data),
    .wen                (write_enable),
    .waddr              (write_address),
    .wdata              (write_data),
    .wmask              (64'hffff_ffff_ffff_ffff)
  );

endmodule
