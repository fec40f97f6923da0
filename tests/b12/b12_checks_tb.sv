`timescale 1ns / 1ps

// the derivative's bench, run unchanged under the white-box checkers
module b12_checks_tb;

  import b12_checks_pkg::*;

  choshi_grc_tb bench ();
  b12_binds binds ();

  // the bench's watchdog ends a run at 60 us without counting a mismatch
  localparam realtime WATCHDOG = 60us;

  final begin
    string problem;
    problem = problems();
    summary();
    if (bench.bench_errors != 0 || bench.model == null || bench.model.failures != 0 || $realtime >= WATCHDOG)
      $display("BENCH FAIL: the bench did not pass, see its verdict above");
    else if (problem != "")
      $display("BENCH FAIL: %s", problem);
    else
      $display("BENCH PASS");
  end

endmodule
