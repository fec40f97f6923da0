`timescale 1ns / 1ps

package macro_clock_pkg;

  localparam int GROUPS    = 4;
  localparam int MAX_PORTS = 12;

  localparam int STAGING_READ  = 0;
  localparam int STAGING_WRITE = 1;
  localparam int LIST_READ     = 2;
  localparam int LIST_WRITE    = 3;

  localparam string GROUP_NAME [GROUPS] = '{"staging read", "staging write", "list read", "list write"};
  localparam string GROUP_KEY  [GROUPS] = '{"staging_read", "staging_write", "list_read", "list_write"};
  localparam int    GROUP_PORTS [GROUPS] = '{12, 12, 4, 4};

  // edge counts by group
  int     ports    [GROUPS];
  longint accesses [GROUPS];
  longint idle     [GROUPS];
  longint gated    [GROUPS];
  longint unknown  [GROUPS];
  longint failures [GROUPS];
  int     strays;
  int     doubles;

  // duty and scan counts by port
  bit     bound        [GROUPS][MAX_PORTS];
  longint cycles       [GROUPS][MAX_PORTS];
  longint clock_cycles [GROUPS][MAX_PORTS];
  longint port_cycles  [GROUPS][MAX_PORTS];
  longint scan_edges   [GROUPS][MAX_PORTS];

  int     scan_cycles = 0;
  bit     scan_done;

  int     opened;
  int     closed;
  bit     bench_closed;
  bit     bench_passed;

  function automatic bit contains(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic real ratio(longint part, longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  function automatic void print_duties();
    for (int g = 0; g < GROUPS; g++) begin
      longint all_cycles = 0;
      longint all_clock = 0;
      longint all_port = 0;

      for (int p = 0; p < GROUP_PORTS[g]; p++) begin
        $display("duty %s %0d clock_enable %0.4f port_enable %0.4f cycles %0d", GROUP_KEY[g], p,
                 ratio(clock_cycles[g][p], cycles[g][p]), ratio(port_cycles[g][p], cycles[g][p]), cycles[g][p]);
        all_cycles += cycles[g][p];
        all_clock += clock_cycles[g][p];
        all_port += port_cycles[g][p];
      end
      $display("duty %s all clock_enable %0.4f port_enable %0.4f cycles %0d ports %0d", GROUP_KEY[g],
               ratio(all_clock, all_cycles), ratio(all_port, all_cycles), all_cycles, GROUP_PORTS[g]);
    end
  endfunction

  function automatic void report();
    longint total_failures = 0;
    string  unchecked = "";
    string  short_scan = "";
    int     scanned = 0;
    bit     complete = strays == 0 && doubles == 0;

    for (int g = 0; g < GROUPS; g++) begin
      $display("macro clocks, %s: %0d ports, %0d edges with the port enabled, %0d with only the clock enabled, %0d gated off, %0d before a known enable, %0d failures",
               GROUP_NAME[g], ports[g], accesses[g], idle[g], gated[g], unknown[g], failures[g]);
      total_failures += failures[g];
      if (accesses[g] == 0 || gated[g] == 0)
        unchecked = {unchecked, unchecked == "" ? "" : ", ", GROUP_NAME[g]};
      if (ports[g] != GROUP_PORTS[g])
        complete = 1'b0;
      for (int p = 0; p < GROUP_PORTS[g]; p++) begin
        if (!bound[g][p])
          complete = 1'b0;
        if (scan_cycles > 0 && scan_edges[g][p] == scan_cycles)
          scanned++;
        else if (scan_cycles > 0)
          short_scan = {short_scan, short_scan == "" ? "" : ", ", $sformatf("%s %0d (%0d)", GROUP_KEY[g], p, scan_edges[g][p])};
      end
    end

    if (scan_cycles == 0)
      print_duties();
    else
      $display("macro clocks, scan_en high for %0d edges, %0d of %0d ports clocked at every one", scan_cycles,
               scanned, GROUP_PORTS[STAGING_READ] + GROUP_PORTS[STAGING_WRITE] + GROUP_PORTS[LIST_READ] + GROUP_PORTS[LIST_WRITE]);

    if (!complete)
      $display("BENCH FAIL: macro clocks, checkers bound to %0d staging and %0d list-store wrappers (%0d twice) and %0d others, expected %0d and %0d",
               ports[STAGING_READ], ports[LIST_READ], doubles, strays, GROUP_PORTS[STAGING_READ], GROUP_PORTS[LIST_READ]);
    else if (total_failures > 0)
      $display("BENCH FAIL: macro clocks, %0d gated-clock failures", total_failures);
    else if (scan_cycles > 0 && !scan_done)
      $display("BENCH FAIL: macro clocks, the run ended before %0d edges with scan_en high", scan_cycles);
    else if (short_scan != "")
      $display("BENCH FAIL: macro clocks, ports judged at fewer than %0d scan edges: %s", scan_cycles, short_scan);
    else if (scan_cycles == 0 && unchecked != "")
      $display("BENCH FAIL: macro clocks, no enabled access or no gated-off edge seen on %s", unchecked);
    else if (scan_cycles == 0 && !bench_passed)
      $display("BENCH FAIL: macro clocks, the bench itself did not pass, see its verdict above");
    else
      $display("BENCH PASS");
  endfunction

endpackage

module macro_clock_check #(
  parameter string PORT         = "read",
  parameter string CLOCK        = "rclk",
  parameter string ENABLE       = "ren_in",
  parameter string CLOCK_ENABLE = "read_clock_enable"
) (
  input logic port_clock,
  input logic port_enable,
  input logic clock_enable
);

  import macro_clock_pkg::*;

  localparam int REPORTED = 10;

  typedef struct {
    realtime at;
    logic    value;
  } rise_t;

  wire clk     = macro_clock_tb.bench.clk;
  wire scan_en = macro_clock_tb.bench.scan_en;

  string   macro;
  int      group = -1;
  int      index = -1;
  longint  port_failures = 0;
  rise_t   rises [$];
  realtime edge_at = -1.0;
  bit      edge_pending = 1'b0;
  logic    edge_port;
  logic    edge_clock;
  logic    edge_scan;
  bit      enables_known = 1'b0;

  // wrapper scope and its place in the instance array
  initial begin
    string wrapper;
    int    open;
    int    close;

    wrapper = $sformatf("%m");
    open = -1;
    close = -1;
    for (int i = wrapper.len() - 1; i > 0; i--)
      if (wrapper[i] == ".") begin
        wrapper = wrapper.substr(0, i - 1);
        break;
      end
    macro = {wrapper, ".u_macro"};

    for (int i = wrapper.len() - 1; i > 0 && open < 0; i--)
      if (wrapper[i] == "]")
        close = i;
      else if (wrapper[i] == "[" && close > i)
        open = i;
    if (open >= 0)
      index = wrapper.substr(open + 1, close - 1).atoi();

    if (contains(wrapper, "u_staging"))
      group = PORT == "write" ? STAGING_WRITE : STAGING_READ;
    else if (contains(wrapper, "u_list_store"))
      group = PORT == "write" ? LIST_WRITE : LIST_READ;
    if (group >= 0 && (index < 0 || index >= GROUP_PORTS[group]))
      group = -1;

    opened++;
    if (group < 0) begin
      strays++;
      if (strays <= REPORTED)
        $display("BENCH FAIL: %s %s port, not a bank of u_staging or u_list_store", macro, PORT);
    end else if (bound[group][index]) begin
      doubles++;
      $display("BENCH FAIL: %s %s port, a second checker on %s %0d", macro, PORT, GROUP_KEY[group], index);
    end else begin
      bound[group][index] = 1'b1;
      ports[group]++;
    end
  end

  function automatic void fail(string message);
    port_failures++;
    failures[group]++;
    if (port_failures <= REPORTED)
      $display("BENCH FAIL: %s %s port, %s", macro, PORT, message);
  endfunction

  always @(posedge port_clock) begin
    rise_t rise;
    rise.at = $realtime;
    rise.value = port_clock;
    rises.push_back(rise);
  end

  // both enables are taken as the edge triggers, before the registers that form them update, since the
  // gate latched its enable during the low phase before this edge
  always @(posedge clk) begin
    edge_at = $realtime;
    edge_port = port_enable;
    edge_clock = clock_enable;
    edge_scan = scan_en;
    edge_pending = 1'b1;
  end

  // the gated clock rises some delta cycles after clk, so each edge is judged at the falling edge after it
  function automatic void judge();
    bit rose = 1'b0;

    foreach (rises[k]) begin
      if (rises[k].at != edge_at)
        fail($sformatf("%s rose at %0.3f ns, which is not a clk edge (clk rose at %0.3f ns)", CLOCK, rises[k].at, edge_at));
      else if (rose)
        fail($sformatf("%s rose twice at the clk edge of %0.3f ns", CLOCK, edge_at));
      else if (rises[k].value !== 1'b1 && !$isunknown({edge_clock, edge_scan}))
        fail($sformatf("%s went to %b at the clk edge of %0.3f ns with %s %b and scan_en %b", CLOCK,
                       rises[k].value, edge_at, CLOCK_ENABLE, edge_clock, edge_scan));
      rose = 1'b1;
    end
    rises.delete();

    // unknown enables before the first known set are the state before reset and are not judged
    if ($isunknown({edge_port, edge_clock, edge_scan})) begin
      unknown[group]++;
      if (enables_known)
        fail($sformatf("%s %b, %s %b and scan_en %b at the clk edge of %0.3f ns", ENABLE, edge_port,
                       CLOCK_ENABLE, edge_clock, edge_scan, edge_at));
      edge_pending = 1'b0;
      return;
    end
    enables_known = 1'b1;

    cycles[group][index]++;
    clock_cycles[group][index] += edge_clock;
    port_cycles[group][index] += edge_port;

    // port enable inside its clock enable
    if (edge_port && !edge_clock)
      fail($sformatf("%s high with %s low at the clk edge of %0.3f ns", ENABLE, CLOCK_ENABLE, edge_at));

    // edge expected by scan_en, the port enable or the clock enable alone
    if (edge_scan) begin
      scan_edges[group][index]++;
      if (!rose)
        fail($sformatf("%s did not rise at the clk edge of %0.3f ns with scan_en high", CLOCK, edge_at));
    end else if (edge_port) begin
      accesses[group]++;
      if (!rose)
        fail($sformatf("%s high but %s did not rise at the clk edge of %0.3f ns", ENABLE, CLOCK, edge_at));
    end else if (edge_clock) begin
      idle[group]++;
      if (!rose)
        fail($sformatf("%s did not rise with %s high at the clk edge of %0.3f ns", CLOCK, CLOCK_ENABLE, edge_at));
    end else begin
      gated[group]++;
      if (rose)
        fail($sformatf("%s rose with %s low at the clk edge of %0.3f ns (scan_en low)", CLOCK, CLOCK_ENABLE, edge_at));
    end

    edge_pending = 1'b0;
  endfunction

  always @(negedge clk)
    if (edge_pending && group >= 0)
      judge();

  // the edge that ended the run is left unjudged, but a rise between edges before it is not. Final blocks
  // run in no set order, so whichever of them closes last prints the summary
  final begin
    if (group >= 0)
      foreach (rises[k])
        if (rises[k].at != edge_at)
          fail($sformatf("%s rose at %0.3f ns, which is not a clk edge (clk rose at %0.3f ns)", CLOCK, rises[k].at, edge_at));
    closed++;
    if (bench_closed && closed == opened)
      report();
  end

endmodule

module macro_clock_tb;

  import macro_clock_pkg::*;

  choshi_grc_tb bench ();

  bind grc_regfile_128x64 macro_clock_check #(
    .PORT         ("read"),
    .CLOCK        ("rclk"),
    .ENABLE       ("ren_in"),
    .CLOCK_ENABLE ("read_clock_enable")
  ) read_check (
    .port_clock   (u_macro.rclk),
    .port_enable  (u_macro.ren_in),
    .clock_enable (read_clock_enable)
  );

  bind grc_regfile_128x64 macro_clock_check #(
    .PORT         ("write"),
    .CLOCK        ("wclk"),
    .ENABLE       ("wen_in"),
    .CLOCK_ENABLE ("write_clock_enable")
  ) write_check (
    .port_clock   (u_macro.wclk),
    .port_enable  (u_macro.wen_in),
    .clock_enable (write_clock_enable)
  );

  // scan_en is raised in a low phase, while the gates' latches are open, and the run ends a few edges after
  // it falls. The bench's own test goes on meanwhile and its function under scan is not judged
  initial begin
    if ($value$plusargs("scan_cycles=%d", scan_cycles) && scan_cycles > 0) begin
      wait (bench.rst_n === 1'b1);
      repeat (16) @(negedge bench.clk);
      bench.scan_en = 1'b1;
      repeat (scan_cycles) @(negedge bench.clk);
      bench.scan_en = 1'b0;
      repeat (4) @(posedge bench.clk);
      scan_done = 1'b1;
      $finish;
    end
  end

  // the summary is printed after the bench has given its verdict, so the run must end on a verdict again.
  // Its watchdog stops the run at 60 us without counting a mismatch, so a run that reached that time has
  // not passed
  localparam realtime WATCHDOG = 60us;

  final begin
    bench_passed = bench.bench_errors == 0 && bench.model != null && bench.model.failures == 0 && $realtime < WATCHDOG;
    bench_closed = 1'b1;
    if (closed == opened)
      report();
  end

endmodule
