module grc_list_store #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int ROW_BITS  = (ROWS > 16) ? 5 : 4,
  localparam int VEC_CAP   = 128 / ROWS,
  localparam int LIST_BITS = 163 + 16 * ROW_BITS
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_hold,
  input  logic                 scan_enable,

  input  logic                 el_valid,
  input  logic [6:0]           el_line_id,
  input  logic [2:0]           el_vector_id,
  input  logic                 el_last,
  input  logic [15:0]          el_rec_valid,
  input  logic [127:0]         el_rec_index,
  input  logic [63:0]          el_rec_offset,
  input  logic [15:0]          el_rec_size,
  output logic                 el_ready,
  input  logic                 list_enable,
  input  logic                 flush_next,

  input  logic [127:0]         list_valid_bits,
  input  logic [VEC_CAP-1:0]   vector_accepting,

  output logic                 list_write_pending,
  output logic [6:0]           list_write_line_id,
  output logic                 list_set,
  output logic [6:0]           list_set_line_id,

  input  logic                 read_enable,
  input  logic [6:0]           read_address,
  output logic [LIST_BITS-1:0] read_data,

  output logic                 update_act,
  output logic                 update_take,
  output logic                 update_last,
  output logic [2:0]           update_vector,
  output logic [4:0]           update_count,

  output logic                 error_line_busy,
  output logic                 error_vector_closed,
  output logic                 error_vector_capacity
);

  logic         ready_q;
  logic         port_load;
  logic         port_clock;
  logic         port_valid;
  logic [6:0]   port_line_id;
  logic [2:0]   port_vector_id;
  logic         port_last;
  logic [15:0]  port_rec_valid;
  logic [127:0] port_rec_index;
  logic [63:0]  port_rec_offset;
  logic [15:0]  port_rec_size;

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= list_enable & ~flush_next;
    end
  end

  assign el_ready  = ready_q & ~port_hold;
  assign port_load = el_valid & el_ready;

  grc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_enable),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_line_id    <= el_line_id;
    port_vector_id  <= el_vector_id;
    port_last       <= el_last;
    port_rec_valid  <= el_rec_valid;
    port_rec_index  <= el_rec_index;
    port_rec_offset <= el_rec_offset;
    port_rec_size   <= el_rec_size;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load;
    end
  end

  // list checks
  logic       port_empty;
  logic       capacity_ok;
  logic       accepting;
  logic       line_busy;
  logic       act;
  logic       take;
  logic [4:0] record_count;

  assign port_empty  = ~|port_rec_valid;
  assign capacity_ok = {1'b0, port_vector_id} < 4'(VEC_CAP);
  assign line_busy   = list_valid_bits[port_line_id];
  assign accepting   = vector_accepting[port_vector_id];

  assign act  = port_valid & capacity_ok & accepting;
  assign take = act & ~port_empty & ~line_busy;

  always_comb begin
    record_count = 5'd0;
    for (int record = 0; record < 16; record++) begin
      record_count = record_count + {4'd0, port_rec_valid[record]};
    end
  end

  assign list_write_pending = port_valid & ~port_empty;
  assign list_write_line_id = port_line_id;
  assign list_set           = take;
  assign list_set_line_id   = port_line_id;

  // vector update
  assign update_act    = act;
  assign update_take   = take;
  assign update_last   = port_last;
  assign update_vector = port_vector_id;
  assign update_count  = record_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_line_busy       <= 1'b0;
      error_vector_closed   <= 1'b0;
      error_vector_capacity <= 1'b0;
    end else begin
      error_line_busy       <= port_valid & ~port_empty & line_busy;
      error_vector_closed   <= port_valid & capacity_ok & ~accepting;
      error_vector_capacity <= port_valid & ~capacity_ok;
    end
  end

  // entry layout: valid, size, offset, bank, vector, row
  logic [255:0] write_data;
  logic [255:0] macro_read_data;

  always_comb begin
    write_data = 256'd0;
    write_data[15:0]    = port_rec_valid;
    write_data[31:16]   = port_rec_size;
    write_data[95:32]   = port_rec_offset;
    write_data[162:160] = port_vector_id;
    for (int record = 0; record < 16; record++) begin
      write_data[96 + 4*record +: 4]               = bank_of(port_rec_index[8*record +: 8]);
      write_data[163 + ROW_BITS*record +: ROW_BITS] = row_of(port_rec_index[8*record +: 8]);
    end
  end

  grc_regfile_128x64 u_regfile [3:0] (
    .clk         (clk),
    .test_enable (scan_enable),
    .ren         (read_enable),
    .raddr       (read_address),
    .rdata       (macro_read_data),
    .wen         (take),
    .waddr       (port_line_id),
    .wdata       (write_data),
    .wmask       (64'hffff_ffff_ffff_ffff)
  );

  logic [255-LIST_BITS:0] unused_read_data;

  assign read_data        = macro_read_data[LIST_BITS-1:0];
  assign unused_read_data = macro_read_data[255:LIST_BITS];

  function automatic logic [3:0] bank_of(input logic [7:0] index);
    if (NUM_BANKS == 16) begin
      return index[3:0];
    end else begin
      return 4'(index % 8'(NUM_BANKS));
    end
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [7:0] index);
    if (NUM_BANKS == 16) begin
      return ROW_BITS'(index[7:4]);
    end else begin
      return ROW_BITS'(index / 8'(NUM_BANKS));
    end
  endfunction

endmodule
