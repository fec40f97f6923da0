module grc_csr #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int VEC_CAP   = 128 / ROWS
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,

  input  logic                 request,
  input  logic [5:0]           request_address,
  input  logic                 request_write,
  input  logic [5:0]           request_data,
  output logic                 acknowledge,
  output logic [31:0]          response_data,

  output logic                 line_enable,
  output logic                 list_enable,
  output logic                 drain_enable,

  input  logic                 line_accepted,
  input  logic                 line_flushed,
  input  logic                 line_error,
  input  logic                 list_busy_error,
  input  logic                 list_closed_error,
  input  logic                 list_capacity_error,
  input  logic [NUM_BANKS-1:0] double_write_error,
  input  logic [NUM_BANKS-1:0] offset_error,
  input  logic                 pass_valid,
  input  logic [4:0]           element_count,
  input  logic                 vector_done,

  input  logic [7:0]           valid_list_count,
  input  logic [3:0]           vectors_busy,
  input  logic [3:0]           queue_count,
  input  logic [1:0]           buffer_count,
  input  logic                 flush
);

  // ID[31:8]; the low byte, the revision, comes from tie cells
  localparam logic [23:0] IDENTIFIER = 24'h47_5243;

  localparam logic [5:0] ADDRESS_ID         = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL       = 6'h01;
  localparam logic [5:0] ADDRESS_ERR        = 6'h02;
  localparam logic [5:0] ADDRESS_ERR_COUNT  = 6'h03;
  localparam logic [5:0] ADDRESS_LINES      = 6'h04;
  localparam logic [5:0] ADDRESS_ELEMENTS   = 6'h05;
  localparam logic [5:0] ADDRESS_PASSES     = 6'h06;
  localparam logic [5:0] ADDRESS_VECTORS    = 6'h07;
  localparam logic [5:0] ADDRESS_OCCUPANCY  = 6'h08;
  localparam logic [5:0] ADDRESS_CONFIG     = 6'h09;
  localparam logic [5:0] ADDRESS_FLUSHED    = 6'h0a;

  // request handshake
  logic request_seen;
  logic armed;
  logic access;
  logic write_access;

  // the synchronizer leaves reset showing a request, so that only a low request arms the port
  grc_sync #(
    .WIDTH       (1),
    .HAS_RESET   (1'b1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (request),
    .sync_out (request_seen)
  );

  // a request left standing from before the reset is not served
  always_ff @(posedge clk) begin
    if (reset) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_seen;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign access       = request_seen & ~acknowledge & armed;
  assign write_access = access & request_write;

  // control
  logic [2:0] control;

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= 3'b111;
    end else if (write_access && request_address == ADDRESS_CTRL) begin
      control <= request_data[2:0];
    end
  end

  assign line_enable  = control[0];
  assign list_enable  = control[1];
  assign drain_enable = control[2];

  // error events
  logic [5:0] event_flags;
  logic [5:0] event_count;
  logic [5:0] event_count_next;
  logic [5:0] error_flags;
  logic       error_flags_clear;

  always_comb begin
    event_count_next = 6'd0;
    event_count_next = event_count_next + {5'd0, line_error};
    event_count_next = event_count_next + {5'd0, list_busy_error};
    event_count_next = event_count_next + {5'd0, list_closed_error};
    event_count_next = event_count_next + {5'd0, list_capacity_error};
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      event_count_next = event_count_next + {5'd0, double_write_error[bank]};
      event_count_next = event_count_next + {5'd0, offset_error[bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_flags <= 6'd0;
      event_count <= 6'd0;
    end else begin
      event_flags <= {|offset_error, |double_write_error, list_capacity_error,
                      list_closed_error, list_busy_error, line_error};
      event_count <= event_count_next;
    end
  end

  // a flag raised in the cycle of its clearing write stays set
  assign error_flags_clear = write_access & (request_address == ADDRESS_ERR);

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= 6'd0;
    end else begin
      error_flags <= (error_flags & ~({6{error_flags_clear}} & request_data[5:0])) | event_flags;
    end
  end

  // error count, saturating
  logic [31:0] error_count;
  logic [32:0] error_sum;
  logic        error_count_clear;
  logic        error_count_clock;

  assign error_sum         = {1'b0, error_count} + {27'd0, event_count};
  assign error_count_clear = write_access & (request_address == ADDRESS_ERR_COUNT);

  grc_clock_gate u_error_count_gate (
    .clk         (clk),
    .enable      (reset | error_count_clear | (event_count != 6'd0)),
    .test_enable (scan_enable),
    .gated_clk   (error_count_clock)
  );

  always_ff @(posedge error_count_clock) begin
    if (reset || error_count_clear) begin
      error_count <= 32'd0;
    end else if (error_sum[32]) begin
      error_count <= 32'hffff_ffff;
    end else begin
      error_count <= error_sum[31:0];
    end
  end

  // event counters: lines, elements, passes, vectors, flushed lines
  localparam int COUNTERS = 5;

  logic [COUNTERS-1:0][4:0]  counter_increment;
  logic [COUNTERS-1:0][5:0]  counter_address;
  logic [COUNTERS-1:0][31:0] counter_value;

  assign counter_increment[0] = {4'd0, line_accepted};
  assign counter_increment[1] = element_count;
  assign counter_increment[2] = {4'd0, pass_valid};
  assign counter_increment[3] = {4'd0, vector_done};
  assign counter_increment[4] = {4'd0, line_flushed};

  assign counter_address[0] = ADDRESS_LINES;
  assign counter_address[1] = ADDRESS_ELEMENTS;
  assign counter_address[2] = ADDRESS_PASSES;
  assign counter_address[3] = ADDRESS_VECTORS;
  assign counter_address[4] = ADDRESS_FLUSHED;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clear;
    logic        counter_clock;
    logic [31:0] count_q;

    // a clearing write wins over the events of its cycle
    assign counter_clear = write_access & (request_address == counter_address[index]);

    grc_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | counter_clear | (counter_increment[index] != 5'd0)),
      .test_enable (scan_enable),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset || counter_clear) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + {27'd0, counter_increment[index]};
      end
    end

    assign counter_value[index] = count_q;
  end

  // read data, held while the request stands
  logic [31:0] read_value;
  logic        response_clock;
  logic [7:0]  revision;

  grc_revision #(
    .VALUE (8'h01)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    case (request_address)
      ADDRESS_ID:        read_value = {IDENTIFIER, revision};
      ADDRESS_CTRL:      read_value = {29'd0, control};
      ADDRESS_ERR:       read_value = {26'd0, error_flags};
      ADDRESS_ERR_COUNT: read_value = error_count;
      ADDRESS_LINES:     read_value = counter_value[0];
      ADDRESS_ELEMENTS:  read_value = counter_value[1];
      ADDRESS_PASSES:    read_value = counter_value[2];
      ADDRESS_VECTORS:   read_value = counter_value[3];
      ADDRESS_OCCUPANCY: read_value = {7'd0, flush, 6'd0, buffer_count, queue_count,
                                       vectors_busy, valid_list_count};
      ADDRESS_CONFIG:    read_value = {12'd0, 4'(VEC_CAP), 3'd0, 5'(ROWS), 3'd0, 5'(NUM_BANKS)};
      ADDRESS_FLUSHED:   read_value = counter_value[4];
      default:           read_value = 32'd0;
    endcase
  end

  grc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= read_value;
  end

endmodule
