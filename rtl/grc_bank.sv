module grc_bank #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int ROW_BITS  = (ROWS > 16) ? 5 : 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_enable,

  input  logic                pass_valid,
  input  logic [ROW_BITS-1:0] pass_row,
  input  logic [3:0]          pass_offset,
  input  logic                pass_size,
  input  logic [2:0]          pass_vector,
  input  logic [511:0]        word_bus,

  output logic                write_enable,
  output logic [6:0]          write_address,
  output logic [63:0]         write_data,

  input  logic [6:0]          held_address,
  output logic                drain_bit,

  input  logic                clear_low,
  input  logic [6:0]          clear_low_address,
  input  logic                clear_high,
  input  logic [6:0]          clear_high_address,

  output logic                error_double,
  output logic                error_offset
);

  // word select
  logic [15:0][31:0] words;
  logic [15:0][31:0] words_above;
  logic [31:0]       word_low;
  logic [31:0]       word_high;
  logic [6:0]        address;

  assign words       = word_bus;
  assign words_above = {32'd0, word_bus[511:32]};
  assign word_low    = words[pass_offset];
  assign word_high   = pass_size ? words_above[pass_offset] : 32'd0;

  if (NUM_BANKS == 16) begin : g_address_direct
    assign address = {pass_vector, pass_row};
  end else begin : g_address_scaled
    assign address = 7'(pass_vector * 7'(ROWS)) + 7'(pass_row);
  end

  // write register
  logic write_clock;

  grc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (scan_enable),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= address;
    write_data    <= {word_high, word_low};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= pass_valid;
    end
  end

  // element-valid bitmap
  logic [127:0] bitmap;

  for (genvar group = 0; group < 8; group++) begin : g_bitmap
    logic        group_enable;
    logic        group_clock;
    logic [15:0] bits_q;

    assign group_enable = reset
                        | (write_enable & (write_address[6:4] == 3'(group)))
                        | (clear_low & (clear_low_address[6:4] == 3'(group)))
                        | (clear_high & (clear_high_address[6:4] == 3'(group)));

    grc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (reset) begin
          bits_q[bit_index] <= 1'b0;
        end else if (write_enable && write_address == 7'(16 * group + bit_index)) begin
          bits_q[bit_index] <= 1'b1;
        end else if ((clear_low && clear_low_address == 7'(16 * group + bit_index))
                  || (clear_high && clear_high_address == 7'(16 * group + bit_index))) begin
          bits_q[bit_index] <= 1'b0;
        end
      end
    end

    assign bitmap[16*group +: 16] = bits_q;
  end

  assign drain_bit = bitmap[held_address];

  // error events
  always_ff @(posedge clk) begin
    if (reset) begin
      error_double <= 1'b0;
      error_offset <= 1'b0;
    end else begin
      error_double <= write_enable & bitmap[write_address];
      error_offset <= pass_valid & pass_size & (pass_offset == 4'hf);
    end
  end

endmodule
