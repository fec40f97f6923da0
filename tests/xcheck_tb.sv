`timescale 1ns / 1ps

module xcheck_tb #(
  parameter int NUM_BANKS = 16
);
  localparam real CORE_PERIOD_NS = 0.909;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int REPORTS_PER_SIGNAL = 3;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = $test$plusargs("test_mode_reset");
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic lr_valid = 1'b0;
  logic [6:0] lr_line_id = '0;
  logic [511:0] lr_data = '0;
  logic lr_idle = 1'b1;
  wire lr_ready;
  logic el_valid = 1'b0;
  logic [6:0] el_line_id = '0;
  logic [2:0] el_vector_id = '0;
  logic el_last = 1'b0;
  logic [15:0] el_rec_valid = '0;
  logic [127:0] el_rec_index = '0;
  logic [63:0] el_rec_offset = '0;
  logic [15:0] el_rec_size = '0;
  wire el_ready;
  wire dr_valid;
  wire [1023:0] dr_data;
  wire [15:0] dr_elem_valid;
  wire [2:0] dr_vector_id;
  wire [3:0] dr_group;
  logic dr_ready = 1'b1;
  wire lf_valid;
  wire [6:0] lf_line_id;
  wire vd_valid;
  wire [2:0] vd_vector_id;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  choshi_grc #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk, .rst_n, .hclk, .hresetn, .scan_en, .test_mode, .scan_in, .scan_out,
    .lr_valid, .lr_line_id, .lr_data, .lr_idle, .lr_ready,
    .el_valid, .el_line_id, .el_vector_id, .el_last, .el_rec_valid, .el_rec_index,
    .el_rec_offset, .el_rec_size, .el_ready,
    .dr_valid, .dr_data, .dr_elem_valid, .dr_vector_id, .dr_group, .dr_ready,
    .lf_valid, .lf_line_id, .vd_valid, .vd_vector_id,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hrdata, .ahb_hresp
  );

  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(FABRIC_PERIOD_NS / 2) hclk = ~hclk;

  // single-slave fabric: HREADY follows HREADYOUT only in a data phase, or from time zero in the power-up run
  bit power_up = $test$plusargs("power_up");
  logic data_phase = 1'b0;
  assign ahb_hready = (power_up || data_phase) ? ahb_hreadyout : 1'b1;

  // reset acts at the third edge after the pin falls
  int core_edges_in_reset = 0;
  int fabric_edges_in_reset = 0;
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  always @(posedge clk) if (!rst_n) begin
    core_edges_in_reset++;
    if (core_edges_in_reset >= 3) core_checked = 1'b1;
  end
  always @(posedge hclk) if (!hresetn) begin
    fabric_edges_in_reset++;
    if (fabric_edges_in_reset >= 3) fabric_checked = 1'b1;
  end

  int core_samples = 0;
  int fabric_samples = 0;
  int unknowns = 0;
  int reported [string];

  function automatic void expect_known(string name, logic [1023:0] value, bit unknown);
    if (!unknown) return;
    unknowns++;
    if (!reported.exists(name)) reported[name] = 0;
    if (reported[name] < REPORTS_PER_SIGNAL)
      $error("xcheck: %s unknown at %0t", name, $time);
    reported[name]++;
  endfunction

  always @(negedge clk) if (core_checked) begin
    core_samples++;
    expect_known("lr_ready", lr_ready, $isunknown(lr_ready));
    expect_known("el_ready", el_ready, $isunknown(el_ready));
    expect_known("dr_valid", dr_valid, $isunknown(dr_valid));
    expect_known("lf_valid", lf_valid, $isunknown(lf_valid));
    expect_known("vd_valid", vd_valid, $isunknown(vd_valid));
    expect_known("scan_out", scan_out, $isunknown(scan_out));
    if (dr_valid === 1'b1) begin
      expect_known("dr_elem_valid", dr_elem_valid, $isunknown(dr_elem_valid));
      expect_known("dr_vector_id", dr_vector_id, $isunknown(dr_vector_id));
      expect_known("dr_group", dr_group, $isunknown(dr_group));
      for (int lane = 0; lane < 16; lane++)
        if (dr_elem_valid[lane] === 1'b1)
          expect_known($sformatf("dr_data lane %0d", lane), dr_data[64 * lane +: 64],
                       $isunknown(dr_data[64 * lane +: 64]));
    end
    if (lf_valid === 1'b1) expect_known("lf_line_id", lf_line_id, $isunknown(lf_line_id));
    if (vd_valid === 1'b1) expect_known("vd_vector_id", vd_vector_id, $isunknown(vd_vector_id));
  end

  int lines_taken = 0;
  int lists_taken = 0;
  int beats_taken = 0;
  int line_credits = 0;
  int vector_credits = 0;
  int transfers_started = 0;
  int transfers_done = 0;
  always @(posedge clk) begin
    if (lr_valid && lr_ready === 1'b1) lines_taken++;
    if (el_valid && el_ready === 1'b1) lists_taken++;
    if (dr_valid === 1'b1 && dr_ready) beats_taken++;
    if (lf_valid === 1'b1) line_credits++;
    if (vd_valid === 1'b1) vector_credits++;
  end

  always @(negedge hclk) if (fabric_checked) begin
    fabric_samples++;
    expect_known("ahb_hreadyout", ahb_hreadyout, $isunknown(ahb_hreadyout));
    expect_known("ahb_hresp", ahb_hresp, $isunknown(ahb_hresp));
  end

  logic [31:0] read_value;
  logic transfer_response;

  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] value);
    @(negedge hclk);
    transfers_started++;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    data_phase = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        transfers_done++;
        transfer_response = ahb_hresp;
        if (!write) begin
          expect_known("ahb_hrdata", ahb_hrdata, $isunknown(ahb_hrdata));
          read_value = ahb_hrdata;
        end
        break;
      end
    end
    @(negedge hclk);
    data_phase = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_list(input logic [6:0] line = 7'd5, input logic [2:0] vector = 3'd0, input logic last = 1'b1,
                           input logic [15:0] records = 16'h0001, input logic [127:0] indices = 128'h0);
    @(negedge clk);
    el_valid = 1'b1;
    el_line_id = line;
    el_vector_id = vector;
    el_last = last;
    el_rec_valid = records;
    el_rec_index = indices;
    el_rec_offset = 64'h3;
    el_rec_size = 16'h0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      if (el_ready === 1'b1) break;
    end
    @(negedge clk);
    el_valid = 1'b0;
  endtask

  task automatic send_line(input logic [6:0] line = 7'd5);
    @(negedge clk);
    lr_valid = 1'b1;
    lr_line_id = line;
    for (int word = 0; word < 16; word++) lr_data[32 * word +: 32] = 32'h1000_0000 + word;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      if (lr_ready === 1'b1) break;
    end
    @(negedge clk);
    lr_valid = 1'b0;
  endtask

  // lists for vector IDs at and above the capacity, each with a line for its line ID, are refused with
  // their flags and leave the vector state, its counts and the drain queue known and idle
  bit judge_state = 1'b0;
  int value_errors = 0;

  always @(negedge clk) if (judge_state) begin
    expect_known("vector states", dut.u_completion.state, $isunknown(dut.u_completion.state));
    expect_known("listed counts", dut.u_completion.listed, $isunknown(dut.u_completion.listed));
    expect_known("written counts", dut.u_completion.written, $isunknown(dut.u_completion.written));
    expect_known("drain queue", {dut.u_completion.queue_count, dut.u_completion.queue_head, dut.u_completion.queue_tail},
                 $isunknown({dut.u_completion.queue_count, dut.u_completion.queue_head, dut.u_completion.queue_tail}));
    expect_known("vectors busy", dut.u_completion.vectors_busy, $isunknown(dut.u_completion.vectors_busy));
  end

  task automatic expect_register(input logic [31:0] address, input logic [31:0] expected);
    ahb_transfer(1'b0, address, 32'h0);
    if (read_value !== expected) begin
      value_errors++;
      $error("xcheck: register %h read %h, expected %h", address, read_value, expected);
    end
  endtask

  task automatic refused_ids();
    logic [127:0] indices = '0;
    int capacity;
    int refused = 0;

    ahb_transfer(1'b0, 32'h24, 32'h0);
    capacity = int'(read_value[19:16]);
    for (int record = 0; record < 16; record++) indices[8 * record +: 8] = 8'(17 * record);
    ahb_transfer(1'b1, 32'h08, 32'h3f);
    ahb_transfer(1'b1, 32'h0c, 32'h0);
    judge_state = 1'b1;

    for (int vector = capacity; vector < 8; vector++)
      for (int last = 0; last < 2; last++) begin
        send_list(7'(20 + 2 * vector + last), 3'(vector), 1'(last), 16'h0fff, indices);
        send_line(7'(20 + 2 * vector + last));
        refused++;
      end
    core_cycles(40);

    if (refused == 0) begin
      value_errors++;
      $error("xcheck: FAIL, no vector ID at or above the capacity of %0d", capacity);
    end
    expect_register(32'h08, 32'h9);
    expect_register(32'h0c, 32'(2 * refused));
    expect_register(32'h20, 32'h0);
    $display("xcheck: %0d lists for vector IDs %0d to 7 offered, each with a line, then ERR, ERR_COUNT and OCCUPANCY read",
             refused, capacity);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    // test_mode falls with hresetn, so each reset then ends as in the functional mode, at the third edge after
    // its pin rose
    test_mode = 1'b0;
    if (power_up) begin
      power_up_run();
      $finish;
    end
    core_cycles(20);

    ahb_transfer(1'b0, 32'h00, 32'h0);
    ahb_transfer(1'b0, 32'h24, 32'h0);
    ahb_transfer(1'b1, 32'h04, 32'h7);
    ahb_transfer(1'b0, 32'h04, 32'h0);
    send_list();
    send_line();
    core_cycles(60);
    ahb_transfer(1'b0, 32'h20, 32'h0);
    if ($test$plusargs("refused_ids")) refused_ids();

    // a second core reset while the fabric runs
    @(negedge clk);
    rst_n = 1'b0;
    fork
      ahb_transfer(1'b0, 32'h10, 32'h0);
      core_cycles(RESET_CYCLES);
    join
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(40);
    ahb_transfer(1'b0, 32'h20, 32'h0);
    core_cycles(10);

    if (core_samples == 0 || fabric_samples == 0)
      $error("xcheck: FAIL, reset never acted (%0d core and %0d fabric samples)", core_samples, fabric_samples);
    else if (unknowns != 0)
      $error("xcheck: FAIL, %0d unknown samples in %s", unknowns, names(reported));
    else if (value_errors != 0)
      $error("xcheck: FAIL, %0d register values differ from the refusal's", value_errors);
    else
      $display("xcheck: PASS, %0d core and %0d fabric cycles sampled after reset, no control output unknown",
               core_samples, fabric_samples);
    $display("xcheck: traffic %0d lists, %0d lines, %0d line credits, %0d drain beats, %0d vector credits, %0d of %0d register accesses",
             lists_taken, lines_taken, line_credits, beats_taken, vector_credits, transfers_done,
             transfers_started);
    $finish;
  end

  // power-up run
  localparam int IDLE_CYCLES = 16;
  int reset_edges = 0;
  int idle_edges = 0;
  int reset_misses = 0;
  int idle_misses = 0;
  int response_misses = 0;
  int reset_checks = 0;
  int reset_response_misses = 0;
  int request_misses = 0;
  string first_reset_miss = "";
  string first_idle_miss = "";
  string first_response_miss = "";
  string first_reset_response_miss = "";
  string first_request_miss = "";

  // the fabric reset acts at the first hclk edge in test mode and at the third in the functional mode
  bit test_mode_reset = $test$plusargs("test_mode_reset");
  int response_from_edge = test_mode_reset ? 1 : 3;
  string reset_mode = test_mode_reset ? "in test mode" : "in the functional mode";

  always @(posedge hclk) if (power_up) begin
    if (hresetn !== 1'b1) begin
      reset_edges++;
      if (ahb_hreadyout !== 1'b1) begin
        if (reset_misses == 0) first_reset_miss = $sformatf("%b at edge %0d", ahb_hreadyout, reset_edges);
        if (reset_misses < REPORTS_PER_SIGNAL)
          $error("xcheck: ahb_hreadyout %b at hclk edge %0d with hresetn low", ahb_hreadyout, reset_edges);
        reset_misses++;
      end
    end else if (idle_edges < IDLE_CYCLES) begin
      idle_edges++;
      if (ahb_hreadyout !== 1'b1) begin
        if (idle_misses == 0) first_idle_miss = $sformatf("%b at edge %0d", ahb_hreadyout, idle_edges);
        if (idle_misses < REPORTS_PER_SIGNAL)
          $error("xcheck: ahb_hreadyout %b at idle hclk edge %0d after hresetn rose", ahb_hreadyout, idle_edges);
        idle_misses++;
      end
      if (ahb_hresp !== 1'b0) begin
        if (response_misses == 0) first_response_miss = $sformatf("%b at edge %0d", ahb_hresp, idle_edges);
        if (response_misses < REPORTS_PER_SIGNAL)
          $error("xcheck: ahb_hresp %b at idle hclk edge %0d after hresetn rose", ahb_hresp, idle_edges);
        response_misses++;
      end
    end
  end

  // ahb_hresp and the request to the core are sampled a quarter period after the edge, so that the edge's
  // own update is seen
  always @(posedge hclk) if (power_up && hresetn !== 1'b1) begin
    #(FABRIC_PERIOD_NS / 4);
    if (reset_edges >= response_from_edge) begin
      reset_checks++;
      if (ahb_hresp !== 1'b0) begin
        if (reset_response_misses == 0)
          first_reset_response_miss = $sformatf("%b at edge %0d", ahb_hresp, reset_edges);
        if (reset_response_misses < REPORTS_PER_SIGNAL)
          $error("xcheck: ahb_hresp %b at hclk edge %0d with hresetn low %s", ahb_hresp, reset_edges, reset_mode);
        reset_response_misses++;
      end
      if (dut.u_ahb_slave.request !== 1'b0) begin
        if (request_misses == 0)
          first_request_miss = $sformatf("%b at edge %0d", dut.u_ahb_slave.request, reset_edges);
        if (request_misses < REPORTS_PER_SIGNAL)
          $error("xcheck: request to the core %b at hclk edge %0d with hresetn low %s", dut.u_ahb_slave.request,
                 reset_edges, reset_mode);
        request_misses++;
      end
    end
  end

  task automatic power_up_run();
    string problems = "";
    int done_before;

    repeat (IDLE_CYCLES) @(posedge hclk);
    done_before = transfers_done;
    read_value = 'x;
    transfer_response = 1'bx;
    ahb_transfer(1'b0, 32'h00, 32'h0);

    if (reset_misses != 0)
      problems = {problems, $sformatf("; ahb_hreadyout not 1 at %0d of %0d hclk edges with hresetn low (first %s)",
                                      reset_misses, reset_edges, first_reset_miss)};
    if (reset_response_misses != 0)
      problems = {problems, $sformatf("; ahb_hresp not 0 at %0d of %0d hclk edges from edge %0d with hresetn low %s (first %s)",
                                      reset_response_misses, reset_checks, response_from_edge, reset_mode,
                                      first_reset_response_miss)};
    if (request_misses != 0)
      problems = {problems, $sformatf("; request to the core not 0 at %0d of %0d hclk edges from edge %0d with hresetn low %s (first %s)",
                                      request_misses, reset_checks, response_from_edge, reset_mode, first_request_miss)};
    if (idle_misses != 0)
      problems = {problems, $sformatf("; ahb_hreadyout not 1 at %0d of %0d idle hclk edges after hresetn rose (first %s)",
                                      idle_misses, idle_edges, first_idle_miss)};
    if (response_misses != 0)
      problems = {problems, $sformatf("; ahb_hresp not 0 at %0d of %0d idle hclk edges after hresetn rose (first %s)",
                                      response_misses, idle_edges, first_response_miss)};
    if (transfers_done == done_before)
      problems = {problems, "; ID read not done in 400 hclk cycles"};
    else if (transfer_response !== 1'b0)
      problems = {problems, $sformatf("; ID read answered with ahb_hresp %b", transfer_response)};
    else if ($isunknown(read_value))
      problems = {problems, $sformatf("; ID read returned %h", read_value)};
    if (unknowns != 0)
      problems = {problems, $sformatf("; %0d unknown samples in %s", unknowns, names(reported))};

    if (reset_edges < 8 || idle_edges != IDLE_CYCLES)
      $error("xcheck: FAIL, power-up saw %0d hclk edges in reset and %0d idle ones", reset_edges, idle_edges);
    else if (problems != "")
      $error("xcheck: FAIL, at power-up%s", problems.substr(1, problems.len() - 1));
    else
      $display("xcheck: PASS, power-up %s with HREADY from HREADYOUT: ahb_hreadyout 1 at %0d hclk edges in reset and %0d idle ones, ahb_hresp 0 and no request to the core from reset edge %0d, ahb_hresp 0 at the idle ones, ID read %h with OKAY",
               reset_mode, reset_edges, idle_edges, response_from_edge, read_value);
  endtask

  function automatic string names(int counts [string]);
    string result = "";
    foreach (counts[name]) result = {result, result == "" ? "" : " ", name};
    return result;
  endfunction

  initial begin
    #20us;
    $error("xcheck: FAIL, time-out");
    $finish;
  end
endmodule
