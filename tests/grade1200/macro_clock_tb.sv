`timescale 1ns / 1ps

module macro_clock_check #(
  parameter string UNIT  = "u_staging",
  parameter int    INDEX = 0,
  parameter string PORT  = "read",
  parameter string CLOCK = "rclk",
  parameter string ENABLE = "ren_in"
) (
  input  logic   clk,
  input  logic   scan_en,
  input  logic   port_clock,
  input  logic   enable,
  output longint enabled_edges,
  output longint gated_edges,
  output longint unknown_edges,
  output longint failures
);

  localparam int REPORTED = 10;

  typedef struct {
    realtime at;
    logic    value;
  } rise_t;

  string   macro;
  rise_t   rises [$];
  realtime edge_at = -1.0;
  bit      edge_pending = 1'b0;
  logic    edge_enable;
  logic    edge_scan;
  bit      enable_known = 1'b0;

  initial begin
    macro = $sformatf("bench.dut.%s.u_regfile[%0d].u_macro", UNIT, INDEX);
    enabled_edges = 0;
    gated_edges = 0;
    unknown_edges = 0;
    failures = 0;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED)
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
      unknown_edges++;
      if (enable_known)
        fail($sformatf("%s %b and scan_en %b at the clk edge of %0.3f ns", ENABLE, edge_enable, edge_scan, edge_at));
    end else begin
      enable_known = 1'b1;
      if (edge_enable || edge_scan) begin
        enabled_edges++;
        if (!rose)
          fail($sformatf("%s did not rise at the clk edge of %0.3f ns with %s %b and scan_en %b", CLOCK, edge_at,
                         ENABLE, edge_enable, edge_scan));
      end else begin
        gated_edges++;
        if (rose)
          fail($sformatf("%s rose with %s low at the clk edge of %0.3f ns (scan_en low)", CLOCK, ENABLE, edge_at));
      end
    end
    edge_pending = 1'b0;
  endfunction

  always @(negedge clk)
    if (edge_pending)
      judge();

  // the edge that ended the run is left unjudged, but a rise between edges before it is not
  final
    foreach (rises[k])
      if (rises[k].at != edge_at)
        fail($sformatf("%s rose at %0.3f ns, which is not a clk edge (clk rose at %0.3f ns)", CLOCK, rises[k].at, edge_at));

endmodule

module macro_clock_tb;

  localparam int BANKS  = 16;
  localparam int LISTS  = 4;
  localparam int GROUPS = 4;

  localparam int STAGING_READ  = 0;
  localparam int STAGING_WRITE = 1;
  localparam int LIST_READ     = 2;
  localparam int LIST_WRITE    = 3;

  localparam string GROUP_NAME [GROUPS] = '{"staging read", "staging write", "list read", "list write"};
  localparam int    GROUP_PORTS [GROUPS] = '{BANKS, BANKS, LISTS, LISTS};

  choshi_grc_tb bench ();

  longint enabled  [GROUPS][BANKS];
  longint gated    [GROUPS][BANKS];
  longint unknown  [GROUPS][BANKS];
  longint failures [GROUPS][BANKS];

  // staging macros
  for (genvar i = 0; i < BANKS; i++) begin : staging
    macro_clock_check #(.UNIT("u_staging"), .INDEX(i), .PORT("read"), .CLOCK("rclk"), .ENABLE("ren_in")) read_check (
      .clk           (bench.clk),
      .scan_en       (bench.scan_en),
      .port_clock    (bench.dut.u_staging.u_regfile[i].u_macro.rclk),
      .enable        (bench.dut.u_staging.u_regfile[i].u_macro.ren_in),
      .enabled_edges (enabled[STAGING_READ][i]),
      .gated_edges   (gated[STAGING_READ][i]),
      .unknown_edges (unknown[STAGING_READ][i]),
      .failures      (failures[STAGING_READ][i])
    );

    macro_clock_check #(.UNIT("u_staging"), .INDEX(i), .PORT("write"), .CLOCK("wclk"), .ENABLE("wen_in")) write_check (
      .clk           (bench.clk),
      .scan_en       (bench.scan_en),
      .port_clock    (bench.dut.u_staging.u_regfile[i].u_macro.wclk),
      .enable        (bench.dut.u_staging.u_regfile[i].u_macro.wen_in),
      .enabled_edges (enabled[STAGING_WRITE][i]),
      .gated_edges   (gated[STAGING_WRITE][i]),
      .unknown_edges (unknown[STAGING_WRITE][i]),
      .failures      (failures[STAGING_WRITE][i])
    );
  end

  // list-store macros
  for (genvar j = 0; j < LISTS; j++) begin : list_store
    macro_clock_check #(.UNIT("u_list_store"), .INDEX(j), .PORT("read"), .CLOCK("rclk"), .ENABLE("ren_in")) read_check (
      .clk           (bench.clk),
      .scan_en       (bench.scan_en),
      .port_clock    (bench.dut.u_list_store.u_regfile[j].u_macro.rclk),
      .enable        (bench.dut.u_list_store.u_regfile[j].u_macro.ren_in),
      .enabled_edges (enabled[LIST_READ][j]),
      .gated_edges   (gated[LIST_READ][j]),
      .unknown_edges (unknown[LIST_READ][j]),
      .failures      (failures[LIST_READ][j])
    );

    macro_clock_check #(.UNIT("u_list_store"), .INDEX(j), .PORT("write"), .CLOCK("wclk"), .ENABLE("wen_in")) write_check (
      .clk           (bench.clk),
      .scan_en       (bench.scan_en),
      .port_clock    (bench.dut.u_list_store.u_regfile[j].u_macro.wclk),
      .enable        (bench.dut.u_list_store.u_regfile[j].u_macro.wen_in),
      .enabled_edges (enabled[LIST_WRITE][j]),
      .gated_edges   (gated[LIST_WRITE][j]),
      .unknown_edges (unknown[LIST_WRITE][j]),
      .failures      (failures[LIST_WRITE][j])
    );
  end

  // The summary is printed after release 1.1's bench has given its verdict, so the run must end on a verdict
  // again. Its pass is repeated only as its report gives it. Its watchdog stops the run at 60 us without
  // counting a mismatch, so a run that reached that time has not passed.
  localparam realtime WATCHDOG = 60us;

  final begin
    longint group_enabled;
    longint group_gated;
    longint group_unknown;
    longint group_failures;
    longint total_failures = 0;
    string  unchecked = "";
    bit     bench_passed;

    for (int g = 0; g < GROUPS; g++) begin
      group_enabled = 0;
      group_gated = 0;
      group_unknown = 0;
      group_failures = 0;
      for (int p = 0; p < GROUP_PORTS[g]; p++) begin
        group_enabled += enabled[g][p];
        group_gated += gated[g][p];
        group_unknown += unknown[g][p];
        group_failures += failures[g][p];
      end
      $display("macro clocks, %s: %0d ports, %0d enabled edges, %0d gated-off edges (duty %0.2f%%), %0d edges before a known enable, %0d failures",
               GROUP_NAME[g], GROUP_PORTS[g], group_enabled, group_gated,
               group_enabled + group_gated == 0 ? 0.0 : 100.0 * group_enabled / (group_enabled + group_gated),
               group_unknown, group_failures);
      total_failures += group_failures;
      if (group_enabled == 0 || group_gated == 0)
        unchecked = {unchecked, unchecked == "" ? "" : ", ", GROUP_NAME[g]};
    end

    bench_passed = bench.bench_errors == 0 && bench.model != null && bench.model.failures == 0 && $realtime < WATCHDOG;

    if (total_failures > 0)
      $error("BENCH FAIL: macro clocks, %0d gated-clock failures", total_failures);
    else if (unchecked != "")
      $error("BENCH FAIL: macro clocks, no enabled access or no gated-off edge seen on %s", unchecked);
    else if (!bench_passed)
      $display("macro clocks: release 1.1's bench did not pass, see its verdict above");
    else
      $display("BENCH PASS");
  end

endmodule
