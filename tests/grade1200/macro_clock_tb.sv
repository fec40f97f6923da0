`timescale 1ns / 1ps

package macro_clock_pkg;

  localparam int GROUPS = 4;

  localparam int STAGING_READ  = 0;
  localparam int STAGING_WRITE = 1;
  localparam int LIST_READ     = 2;
  localparam int LIST_WRITE    = 3;

  localparam string GROUP_NAME [GROUPS] = '{"staging read", "staging write", "list read", "list write"};
  localparam int    GROUP_PORTS [GROUPS] = '{16, 16, 4, 4};

  int     ports    [GROUPS];
  longint enabled  [GROUPS];
  longint gated    [GROUPS];
  longint unknown  [GROUPS];
  longint failures [GROUPS];
  int     strays;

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

  function automatic void report();
    longint total_failures = 0;
    string  unchecked = "";
    bit     bound = strays == 0;

    for (int g = 0; g < GROUPS; g++) begin
      $display("macro clocks, %s: %0d ports, %0d enabled edges, %0d gated-off edges (duty %0.2f%%), %0d edges before a known enable, %0d failures",
               GROUP_NAME[g], ports[g], enabled[g], gated[g],
               enabled[g] + gated[g] == 0 ? 0.0 : 100.0 * enabled[g] / (enabled[g] + gated[g]),
               unknown[g], failures[g]);
      total_failures += failures[g];
      if (enabled[g] == 0 || gated[g] == 0)
        unchecked = {unchecked, unchecked == "" ? "" : ", ", GROUP_NAME[g]};
      if (ports[g] != GROUP_PORTS[g])
        bound = 1'b0;
    end

    if (!bound)
      $error("BENCH FAIL: macro clocks, checkers bound to %0d staging and %0d list-store macros and %0d others, expected %0d and %0d",
             ports[STAGING_READ], ports[LIST_READ], strays, GROUP_PORTS[STAGING_READ], GROUP_PORTS[LIST_READ]);
    else if (total_failures > 0)
      $error("BENCH FAIL: macro clocks, %0d gated-clock failures", total_failures);
    else if (unchecked != "")
      $error("BENCH FAIL: macro clocks, no enabled access or no gated-off edge seen on %s", unchecked);
    else if (!bench_passed)
      $display("macro clocks: release 1.1's bench did not pass, see its verdict above");
    else
      $display("BENCH PASS");
  endfunction

endpackage

// bound into every fakeregfile_128x64, so it finds the macros by module on the RTL and on a flat netlist alike
module macro_clock_check #(
  parameter string PORT   = "read",
  parameter string CLOCK  = "rclk",
  parameter string ENABLE = "ren_in"
) (
  input logic port_clock,
  input logic enable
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
  longint  port_failures = 0;
  rise_t   rises [$];
  realtime edge_at = -1.0;
  bit      edge_pending = 1'b0;
  logic    edge_enable;
  logic    edge_scan;
  bit      enable_known = 1'b0;

  // the macro is the scope above this checker, whatever its hierarchy
  initial begin
    macro = $sformatf("%m");
    for (int i = macro.len() - 1; i > 0; i--)
      if (macro[i] == ".") begin
        macro = macro.substr(0, i - 1);
        break;
      end

    if (contains(macro, "u_staging"))
      group = PORT == "write" ? STAGING_WRITE : STAGING_READ;
    else if (contains(macro, "u_list_store"))
      group = PORT == "write" ? LIST_WRITE : LIST_READ;

    opened++;
    if (group < 0) begin
      strays++;
      if (strays <= REPORTED)
        $error("BENCH FAIL: %s %s port, macro in neither u_staging nor u_list_store", macro, PORT);
    end else
      ports[group]++;
  end

  function automatic void fail(string message);
    port_failures++;
    failures[group]++;
    if (port_failures <= REPORTED)
      $error("BENCH FAIL: %s %s port, %s", macro, PORT, message);
  endfunction

  always @(posedge port_clock) begin
    rise_t rise;
    rise.at = $realtime;
    rise.value = port_clock;
    rises.push_back(rise);
  end

  // The enable of each edge is taken as the edge triggers, before the block's registers update from it.
  always @(posedge clk) begin
    edge_at = $realtime;
    edge_enable = enable;
    edge_scan = scan_en;
    edge_pending = 1'b1;
  end

  // The gated clock rises some delta cycles after clk, so each edge is judged at the falling edge after it.
  // Every rise since the last judgement must belong to this edge.
  function automatic void judge();
    bit rose = 1'b0;

    foreach (rises[k]) begin
      if (rises[k].at != edge_at)
        fail($sformatf("%s rose at %0.3f ns, which is not a clk edge (clk rose at %0.3f ns)", CLOCK, rises[k].at, edge_at));
      else if (rose)
        fail($sformatf("%s rose twice at the clk edge of %0.3f ns", CLOCK, edge_at));
      else if (rises[k].value !== 1'b1 && !$isunknown({edge_enable, edge_scan}))
        fail($sformatf("%s went to %b at the clk edge of %0.3f ns with %s %b and scan_en %b", CLOCK,
                       rises[k].value, edge_at, ENABLE, edge_enable, edge_scan));
      rose = 1'b1;
    end
    rises.delete();

    // An unknown enable before the first known one is the state before reset and is not judged.
    if ($isunknown({edge_enable, edge_scan})) begin
      unknown[group]++;
      if (enable_known)
        fail($sformatf("%s %b and scan_en %b at the clk edge of %0.3f ns", ENABLE, edge_enable, edge_scan, edge_at));
    end else begin
      enable_known = 1'b1;
      if (edge_enable || edge_scan) begin
        enabled[group]++;
        if (!rose)
          fail($sformatf("%s did not rise at the clk edge of %0.3f ns with %s %b and scan_en %b", CLOCK, edge_at,
                         ENABLE, edge_enable, edge_scan));
      end else begin
        gated[group]++;
        if (rose)
          fail($sformatf("%s rose with %s low at the clk edge of %0.3f ns (scan_en low)", CLOCK, ENABLE, edge_at));
      end
    end
    edge_pending = 1'b0;
  endfunction

  always @(negedge clk)
    if (edge_pending && group >= 0)
      judge();

  // The edge that ended the run is left unjudged, but a rise between edges before it is not. Final blocks
  // run in no set order, so whichever of them closes last prints the summary.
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

  bind fakeregfile_128x64 macro_clock_check #(.PORT("read"), .CLOCK("rclk"), .ENABLE("ren_in")) read_check (
    .port_clock (rclk),
    .enable     (ren_in)
  );

  bind fakeregfile_128x64 macro_clock_check #(.PORT("write"), .CLOCK("wclk"), .ENABLE("wen_in")) write_check (
    .port_clock (wclk),
    .enable     (wen_in)
  );

  // The summary is printed after release 1.1's bench has given its verdict, so the run must end on a verdict
  // again. Its pass is repeated only as its report gives it. Its watchdog stops the run at 60 us without
  // counting a mismatch, so a run that reached that time has not passed.
  localparam realtime WATCHDOG = 60us;

  final begin
    bench_passed = bench.bench_errors == 0 && bench.model != null && bench.model.failures == 0 && $realtime < WATCHDOG;
    bench_closed = 1'b1;
    if (closed == opened)
      report();
  end

endmodule
