`timescale 1ns / 1ps

module counter_clear_tb;

  localparam logic [31:0] REGISTER_ID    = 32'h00;
  localparam logic [31:0] REGISTER_LINES = 32'h10;
  localparam logic [31:0] IDENTIFIER     = 32'h4752_4301;
  localparam int          ROUNDS         = 6;
  localparam int          TAIL_CYCLES    = 30;
  localparam int          SETTLE_CYCLES  = 20;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real  period_ns = 0.833;
  int   period_ps;
  int   hclk_phase_ps;

  // line, list and drain ports
  logic          lr_valid = 1'b0;
  logic [6:0]    lr_line_id = '0;
  logic [511:0]  lr_data = '0;
  logic          lr_idle = 1'b1;
  logic          lr_ready;
  logic          el_ready;
  logic          dr_valid;
  logic [1023:0] dr_data;
  logic [15:0]   dr_elem_valid;
  logic [2:0]    dr_vector_id;
  logic [3:0]    dr_group;
  logic          lf_valid;
  logic [6:0]    lf_line_id;
  logic          vd_valid;
  logic [2:0]    vd_vector_id;
  logic [15:0]   scan_out;

  // register port
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // A single slave on the bus, so HREADY follows HREADYOUT. It is held high through the fabric reset and
  // while HREADYOUT is still unknown after power-up, to let the first address phase load.
  assign ahb_hready = hresetn !== 1'b1 || ahb_hreadyout !== 1'b0;

  choshi_grc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .lr_valid      (lr_valid),
    .lr_line_id    (lr_line_id),
    .lr_data       (lr_data),
    .lr_idle       (lr_idle),
    .lr_ready      (lr_ready),
    .el_valid      (1'b0),
    .el_line_id    (7'd0),
    .el_vector_id  (3'd0),
    .el_last       (1'b0),
    .el_rec_valid  (16'd0),
    .el_rec_index  (128'd0),
    .el_rec_offset (64'd0),
    .el_rec_size   (16'd0),
    .el_ready      (el_ready),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data),
    .dr_elem_valid (dr_elem_valid),
    .dr_vector_id  (dr_vector_id),
    .dr_group      (dr_group),
    .dr_ready      (1'b1),
    .lf_valid      (lf_valid),
    .lf_line_id    (lf_line_id),
    .vd_valid      (vd_valid),
    .vd_vector_id  (vd_vector_id),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // results
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    $display("counter_clear_tb: %s", message);
  endfunction

  // The summary line is printed ahead of $error, since one simulator stops at the first $error.
  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed, first: %s", failures, first_failure);
      $error("%0d checks failed", failures);
    end
    $finish;
  endfunction

  // The lines carry no element list, so each is discarded with ERR[0] but still accepted and counted in
  // LINES, and no bank conflict can stall the stream.
  bit streaming = 1'b0;

  always @(posedge clk) begin
    lr_valid <= streaming;
    lr_line_id <= 7'($urandom());
    lr_data <= {16{$urandom()}};
  end

  // Acceptance is sampled mid-cycle, where lr_valid and lr_ready hold the values the next edge sees.
  bit   accept_next = 1'b0;
  real  accepted_at [$];
  int   clk_edges = 0;

  always @(negedge clk)
    accept_next = lr_valid === 1'b1 && lr_ready === 1'b1;

  always @(posedge clk) begin
    clk_edges++;
    if (accept_next)
      accepted_at.push_back($realtime);
  end

  function automatic int accepted_after(real at);
    int count = 0;
    foreach (accepted_at[i])
      if (accepted_at[i] > at)
        count++;
    return count;
  endfunction

  function automatic int accepted_between(real from, real to);
    int count = 0;
    foreach (accepted_at[i])
      if (accepted_at[i] > from && accepted_at[i] <= to)
        count++;
    return count;
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // one access, with the edge of its address phase, the edge at which HREADYOUT rose and the edge that
  // ended its data phase
  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output real address_at, output real rise_at,
                            output real done_at);
    int waited = 0;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    while (ahb_hready !== 1'b1)
      @(posedge hclk);
    address_at = $realtime;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    rise_at = address_at;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      rise_at = $realtime;
      waited++;
      if (waited == 16) begin
        fail($sformatf("access to %h held HREADYOUT low for 16 hclk cycles", address));
        break;
      end
    end
    done_at = $realtime;
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("access to %h answered ERROR", address));
    if (waited == 0)
      fail($sformatf("access to %h completed with no wait state", address));
  endtask

  task automatic register_read(logic [31:0] address, output logic [31:0] value);
    real address_at;
    real rise_at;
    real done_at;
    ahb_access(1'b0, address, $urandom(), value, address_at, rise_at, done_at);
  endtask

  // A write of LINES is performed in the core at a clk edge after its address phase, and HREADYOUT stays
  // low until that write is done in the core and its acknowledge has returned to hclk. The clear and the
  // lines lost in its own cycle therefore lie before HREADYOUT rises, so every line accepted after the
  // rise must be counted and no line accepted up to the address phase may be. The lower bound is taken
  // from the rise and not from the end of the data phase, because a core that repeats the clear while it
  // still sees the request stops clearing within that last hclk cycle.
  task automatic clear_round(int round);
    logic [31:0] value;
    logic [31:0] unused;
    real address_at;
    real rise_at;
    real done_at;
    real stop_at;
    int  lower;
    int  upper;
    int  phase_ps;
    int  streamed;

    streaming = 1'b1;
    clk_cycles(12 + round + $urandom_range(3, 0));
    ahb_access(1'b1, REGISTER_LINES, $urandom(), unused, address_at, rise_at, done_at);
    clk_cycles(TAIL_CYCLES + 1);
    streaming = 1'b0;
    @(posedge clk);
    stop_at = $realtime;
    clk_cycles(SETTLE_CYCLES);
    register_read(REGISTER_LINES, value);

    lower = accepted_after(rise_at);
    upper = accepted_after(address_at);
    phase_ps = int'((rise_at - period_ns * $floor(rise_at / period_ns)) * 1000.0);
    $display("round %0d: hclk rise at %0.3f ns (%0d ps into the clk period), LINES %0d, bounds %0d to %0d",
             round, rise_at, phase_ps, value, lower, upper);

    // a weak stream would let a repeated clear go unseen
    streamed = accepted_between(address_at, stop_at);
    if (streamed < int'((stop_at - address_at) / period_ns) - 2)
      fail($sformatf("round %0d: only %0d lines accepted in the %0.3f ns after the write's address phase",
                     round, streamed, stop_at - address_at));
    if (accepted_between(rise_at, rise_at + 2.0 * period_ns) == 0)
      fail($sformatf("round %0d: no line accepted in the two cycles after HREADYOUT rose", round));

    if (value < lower)
      fail($sformatf("round %0d: LINES reads %0d after the clearing write, but %0d lines were accepted after HREADYOUT rose at %0.3f ns",
                     round, value, lower, rise_at));
    if (value > upper)
      fail($sformatf("round %0d: LINES reads %0d after the clearing write, but only %0d lines were accepted after its address phase at %0.3f ns",
                     round, value, upper, address_at));
  endtask

  // LINES counts every accepted line while nothing clears it
  task automatic plain_round();
    logic [31:0] first_count;
    logic [31:0] middle_count;
    logic [31:0] final_count;
    real start_at;
    real address_at;
    real rise_at;
    real done_at;
    int  lower;
    int  upper;

    register_read(REGISTER_LINES, first_count);
    start_at = $realtime;
    streaming = 1'b1;
    clk_cycles(20);
    ahb_access(1'b0, REGISTER_LINES, $urandom(), middle_count, address_at, rise_at, done_at);
    clk_cycles(10);
    streaming = 1'b0;
    clk_cycles(SETTLE_CYCLES);
    register_read(REGISTER_LINES, final_count);

    lower = accepted_between(start_at, address_at);
    upper = accepted_between(start_at, rise_at);
    if (middle_count < first_count + lower || middle_count > first_count + upper)
      fail($sformatf("LINES read while lines flow returned %0d, expected %0d to %0d",
                     middle_count, first_count + lower, first_count + upper));
    if (final_count != first_count + accepted_after(start_at))
      fail($sformatf("LINES reads %0d after %0d lines on top of %0d", final_count, accepted_after(start_at), first_count));
  endtask

  // sequence
  initial begin
    process thread;
    int seed;
    logic [31:0] value;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      thread = process::self();
      thread.srandom(seed);
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    hclk_phase_ps = $urandom_range(2499, 0);

    // core clock from +period_ns, fabric clock with a phase drawn from the seed
    fork
      forever begin
        #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
      end
      begin
        #(real'(hclk_phase_ps) / 1000.0);
        forever #1.25 hclk = ~hclk;
      end
    join_none

    // resets, with lr_idle high so that the flush ends at once
    fork
      begin
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (10) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    while (el_ready !== 1'b1 && clk_edges < 100)
      @(posedge clk);
    if (el_ready !== 1'b1) begin
      fail("el_ready never rose after the core reset");
      finish_run();
    end
    repeat (8) @(posedge hclk);

    register_read(REGISTER_ID, value);
    if (value !== IDENTIFIER)
      fail($sformatf("ID reads %h", value));
    register_read(REGISTER_LINES, value);
    if (value !== 32'd0)
      fail($sformatf("LINES reads %0d after the core reset", value));

    plain_round();
    for (int round = 0; round < ROUNDS; round++) begin
      clear_round(round);

      // idle hclk cycles move the phase of hclk against clk before the next round
      repeat ($urandom_range(400, 50)) @(posedge hclk);
    end
    plain_round();

    finish_run();
  end

  initial begin
    #(200us);
    fail("watchdog");
    finish_run();
  end

endmodule
