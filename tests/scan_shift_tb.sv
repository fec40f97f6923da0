`timescale 1ns / 1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int HCLK_CHAIN = 15;
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = 'x;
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
  logic dr_ready = 1'b0;
  wire lf_valid;
  wire [6:0] lf_line_id;
  wire vd_valid;
  wire [2:0] vd_vector_id;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  choshi_grc dut (
    .clk, .rst_n, .hclk, .hresetn, .scan_en, .test_mode, .scan_in, .scan_out,
    .lr_valid, .lr_line_id, .lr_data, .lr_idle, .lr_ready,
    .el_valid, .el_line_id, .el_vector_id, .el_last, .el_rec_valid, .el_rec_index,
    .el_rec_offset, .el_rec_size, .el_ready,
    .dr_valid, .dr_data, .dr_elem_valid, .dr_vector_id, .dr_group, .dr_ready,
    .lf_valid, .lf_line_id, .vd_valid, .vd_vector_id,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hrdata, .ahb_hresp
  );

  // the fabric clock runs out of phase to keep the two domains apart
  always #(PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > result) result = CHAIN_LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA_CYCLES;

  bit pattern [CHAINS][CYCLES + 1];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int finished = 0;

  initial begin
    int unsigned state = 32'h1d2c3b4a;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state = state * 1664525 + 1013904223;
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // bit p is driven before rising edge p; after that edge the output holds
  // bit p - length + 1, inverted once per inverting stage
  task automatic shift(input int first, input int last);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = first; chain <= last; chain++) scan_in[chain] = pattern[chain][cycle];
      if (first == HCLK_CHAIN) @(posedge hclk); else @(posedge clk);
      if (first == HCLK_CHAIN) @(negedge hclk); else @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        logic observed = scan_out[chain];
        int source = cycle - CHAIN_LENGTH[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = cycle;
        if (source >= 1) begin
          checked[chain]++;
          if (observed !== (pattern[chain][source] ^ CHAIN_INVERTS[chain])) begin
            if (mismatches[chain] == 0)
              $error("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, observed,
                     pattern[chain][source] ^ CHAIN_INVERTS[chain]);
            mismatches[chain]++;
          end
        end
      end
    end
    finished++;
  endtask

  initial begin
    @(negedge clk);
    fork
      shift(0, HCLK_CHAIN - 1);
      shift(HCLK_CHAIN, HCLK_CHAIN);
    join
  end

  initial begin
    int failed = 0;
    wait (finished == 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit length_seen = first_known[chain] == CHAIN_LENGTH[chain];
      $display("scan_shift: chain %0d length %0d inverts %0d, first known output at cycle %0d, %0d of %0d cycles wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], first_known[chain], mismatches[chain],
               checked[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) failed++;
      else if (!length_seen) begin
        $error("scan_shift: chain %0d output known from cycle %0d, its length is %0d", chain,
               first_known[chain], CHAIN_LENGTH[chain]);
        failed++;
      end
    end
    if (failed != 0) $error("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    else $display("scan_shift: PASS, %0d chains shifted %0d cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);
    $finish;
  end

  initial begin
    #(PERIOD_NS * (CYCLES + 20) * 1ns);
    $error("scan_shift: FAIL, time-out");
    $finish;
  end
endmodule
