module grc_ahb_slave (
  input  logic        hclk,
  input  logic        reset,
  input  logic        reset_n,
  input  logic        core_reset,

  input  logic        ahb_hsel,
  input  logic [5:0]  ahb_haddr,
  input  logic        ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [5:0]  ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request,
  output logic [5:0]  request_address,
  output logic        request_write,
  output logic [5:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] WAIT         = 3'd1;
  localparam logic [2:0] DONE         = 3'd2;
  localparam logic [2:0] ERROR_FIRST  = 3'd3;
  localparam logic [2:0] ERROR_SECOND = 3'd4;

  // address phase
  logic       phase_valid;
  logic [5:0] phase_address;
  logic       phase_write;
  logic       phase_fresh;

  // An address phase taken while the reset is asserted, in the edges after the pin rises, is held and
  // performed once the reset ends. One taken before the reset is dropped by it, also while HREADY stays low.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans;
      phase_fresh <= reset;
    end else if (reset && !phase_fresh) begin
      phase_valid <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_address <= ahb_haddr;
      phase_write   <= ahb_hwrite;
    end
  end

  // crossings from the core domain, never reset
  logic core_in_reset;
  logic acknowledged;

  grc_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_core_reset_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  grc_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .reset    (reset),
    .async_in (acknowledge),
    .sync_out (acknowledged)
  );

  // transfer state
  logic [2:0] state;
  logic       start;
  logic       finish;

  assign start  = (state == IDLE) & phase_valid & ~core_in_reset & ~acknowledged;
  assign finish = (state == WAIT) & ~core_in_reset & acknowledged;

  always_ff @(posedge hclk) begin
    if (reset) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (phase_valid && core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (start) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state   <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledged) begin
            state   <= DONE;
            request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields, stable while the request stands
  always_ff @(posedge hclk) begin
    if (start) begin
      request_address <= phase_address;
      request_write   <= phase_write;
      request_data    <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      ahb_hrdata <= 32'd0;
    end else if (finish) begin
      ahb_hrdata <= response_data;
    end
  end

  // high from the fall of the reset pin to its rise, whatever HREADY does
  assign ahb_hreadyout = ~reset_n | ~(phase_valid & (state != DONE) & (state != ERROR_SECOND));
  assign ahb_hresp     = (state == ERROR_FIRST) | (state == ERROR_SECOND);

endmodule
