First full sign-off
===================

The routed layout of commit b6a211c (``make eco``, the ECO stage included) went through the whole sign-off
(``signoff run signoff/choshi_grc.toml -j 8``), 40 minutes on 8 cores. It ended in SIGNOFF FAIL on three
checks. Every other check passed: the bench with its mutants and coverage, gate-level simulation,
equivalence and the RTL check, structure, placement, macros, grid, routing, power, DRC, LVS, slack and
clocks in both modes at SS, TT and FF, electrical, and the constraint checks.

Report lines::

   FAIL  crossings   other/rst_n: hresetn: matches no crossing that an earlier entry has not taken
   FAIL  ir          drop/VDD: 9.9027 % (at most 3), 69.3 mV at u_staging.u_regfile[3].u_macro (46.246, 100.512)
   FAIL  ir          drop/VSS: 18.786 % (at most 3), 132 mV at u_staging.u_regfile[14].u_macro (175.198, 100.128)
   ERROR record      run: runs/signoff.csv has no row for choshi_grc

========================== ================
figure                     value
========================== ================
setup slack (SS)           +11.5 ps
hold slack (FF)            +3.4 ps
clock skew, latency        44 ps, 286 ps
power (workload, TT)       144.2 mW, 121.7 mW of it in the register files
placed cells               44,322 (without fill and taps)
utilization                49.6%
router violations, DRC     0, 0 (29,686 stock markers)
========================== ================

Crossings
---------

The shift-mode crossing entry named both resets. In shift mode only ``rst_n`` reaches a crossing that the
functional entries have not taken, so the entry now names ``rst_n`` alone.

Static IR drop
--------------

The register files' Liberty charges 1.345 pJ on each clock edge of both clock pins, so the twenty macros
draw 122 mW of the 144 mW at the workload's activity, and the staging row draws about 100 mW in a strip
34 um high. The grid (M7 straps of 0.544 um at 5.4 um, M6 of 0.288 um at 10.8 um, M5 of 0.12 um at 5.4 um,
denser M5 and M6 over the macros) spreads that current too poorly, and the assumed bump grid placed only
6 VSS sites over the block against 12 VDD sites, which is why VSS drops twice as far. The power-grid run
(``power_grid.rst``) takes this up.
