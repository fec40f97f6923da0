module grc_resolver #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int ROW_BITS  = (ROWS > 16) ? 5 : 4,
  localparam int LIST_BITS = 163 + 16 * ROW_BITS
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_enable,

  input  logic [6:0]                    stage2_line_id,
  input  logic [LIST_BITS-17:0]         stage2_list,
  input  logic                          stage2_load,
  input  logic [15:0]                   stage2_pending,
  output logic                          stage2_done,

  output logic                          pass_load,
  output logic                          pass_valid,
  output logic [NUM_BANKS-1:0]          pass_bank_valid,
  output logic [NUM_BANKS*ROW_BITS-1:0] pass_row,
  output logic [NUM_BANKS*4-1:0]        pass_offset,
  output logic [NUM_BANKS-1:0]          pass_size,
  output logic [2:0]                    pass_vector,
  output logic [6:0]                    pass_line_id,
  output logic                          pass_last,
  output logic [4:0]                    pass_count
);

  // list register fields, valid bits dropped
  logic [15:0]               record_size;
  logic [15:0][3:0]          record_offset;
  logic [15:0][3:0]          record_bank;
  logic [2:0]                list_vector;
  logic [15:0][ROW_BITS-1:0] record_row;

  assign record_size   = stage2_list[15:0];
  assign record_offset = stage2_list[79:16];
  assign record_bank   = stage2_list[143:80];
  assign list_vector   = stage2_list[146:144];
  assign record_row    = stage2_list[147 +: 16*ROW_BITS];

  logic [15:0] pending;
  logic [15:0] blocked;
  logic [15:0] granted;
  logic [15:0] remaining;
  logic        pass_fire;
  logic        pass_first;

  // a record waits while a lower pending record holds its bank
  always_comb begin
    for (int record = 0; record < 16; record++) begin
      blocked[record] = 1'b0;
      for (int lower = 0; lower < record; lower++) begin
        blocked[record] = blocked[record]
                        | (pending[lower] & (record_bank[lower] == record_bank[record]));
      end
    end
  end

  assign granted     = pending & ~blocked;
  assign remaining   = pending & blocked;
  assign stage2_done = ~|remaining;
  assign pass_fire   = |pending;
  assign pass_load   = pass_fire & pass_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending    <= 16'h0000;
      pass_first <= 1'b0;
    end else begin
      pending    <= stage2_load ? stage2_pending : remaining;
      pass_first <= stage2_load | (pass_first & ~pass_fire);
    end
  end

  // grant per bank
  logic [NUM_BANKS-1:0]               bank_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [NUM_BANKS-1:0][3:0]          bank_offset;
  logic [NUM_BANKS-1:0]               bank_size;

  always_comb begin
    bank_valid  = '0;
    bank_row    = '0;
    bank_offset = '0;
    bank_size   = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int record = 0; record < 16; record++) begin
        if (granted[record] && record_bank[record] == 4'(bank)) begin
          bank_valid[bank]  = 1'b1;
          bank_row[bank]    = bank_row[bank] | record_row[record];
          bank_offset[bank] = bank_offset[bank] | record_offset[record];
          bank_size[bank]   = bank_size[bank] | record_size[record];
        end
      end
    end
  end

  // pass registers
  logic pass_clock;

  grc_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_fire),
    .test_enable (scan_enable),
    .gated_clk   (pass_clock)
  );

  always_ff @(posedge pass_clock) begin
    pass_row     <= bank_row;
    pass_offset  <= bank_offset;
    pass_size    <= bank_size;
    pass_vector  <= list_vector;
    pass_line_id <= stage2_line_id;
    pass_last    <= stage2_done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid      <= 1'b0;
      pass_bank_valid <= '0;
    end else begin
      pass_valid      <= pass_fire;
      pass_bank_valid <= bank_valid;
    end
  end

  // records written by the pass, one per bank at most
  always_comb begin
    pass_count = 5'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pass_count = pass_count + {4'd0, pass_bank_valid[bank]};
    end
  end

endmodule
