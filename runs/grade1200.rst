Speed grade choshi_grc_1200
===========================

Release 2.0 runs ``clk`` at 833 ps at the slow corner in release 1.x's outline and pin map. It is built
beside release 1.x into ``build/g1200`` by release 1.0's flow with the grade's constraints
(``grade1200/constraints``), settings (``grade1200/settings.tcl``, release 1.0's core as a fixed figure)
and two units of its own (``grade1200/rtl``) over release 1.1's RTL. Every run below is one run of the flow
at 8 threads on the commits named at the end.

Trial and RTL changes
---------------------

Release 1.1's RTL was synthesized with the grade's constraints and built through the whole flow
(``make g1200-layout G12_UNITS= G12_DIR=build/g1200_base``), then once with each of the grade's units alone
and once with both. ``make g1200-classes`` times each stage at the slow corner in the functional mode, with
the scan flip-flops, clock gates, 5% derates and 27 ps uncertainty, and classes every endpoint's worst path
by its start and end. At placement the clocks are ideal; after global route they propagate through the
tree and the wires are estimated from the placement; the final layout is timed on sign-off's extraction.
The flow's own figure at global route uses its global-route parasitics.

================================ ============ ============ ============ ============
worst setup slack (ps)           release 1.1  intake only  drain only   grade
================================ ============ ============ ============ ============
placed, flow                     +26.4        +40.2        +23.0        -37.0
after global route, classes      -53.8        +11.5        -68.6        +5.9
after global route, flow         -55.9        +2.1         -58.0        -15.3
final layout                     -2.0         +23.3        +1.9         +8.4
hold at FF, final layout         +2.1         +2.1         +2.0         +2.2
utilization after the scan swap  45.68%       45.62%       46.52%       46.43%
drain band, placed               26.0%        24.8%        31.1%        30.7%
================================ ============ ============ ============ ============

The classes that decided the changes, on release 1.1's RTL::

    setup at the slow corner, global route, clocks propagated
    class                                         worst ps endpoints  missed  worst path
    port lr_* -> gate u_intake                       -53.8        22      22  lr_valid -> u_intake.g_entry[0].u_gate.u_icg_copy10/ENA
    port rst_n -> flop u_core_reset_sync               2.1         2       0  rst_n -> u_core_reset_sync.stage_first$_DFF_P_/D
    port lr_* -> flop u_intake                         5.8      1045       0  lr_valid -> u_intake.entry_valid[0]$_SDFFE_PP0P_/D
    port dr_* -> gate u_drain                         29.5        32       0  dr_ready -> u_drain.g_lane[15].u_gate.u_icg_copy1/ENA
    port dr_* -> flop u_drain                         30.6        62       0  dr_ready -> u_drain.g_lane[7].valid_q$_SDFF_PP0_/D
    port dr_* -> macro u_staging                      37.0        16       0  dr_ready -> u_staging.u_regfile[11].u_macro/ren_in

The line buffer's 22 clock-gate enables (two gates, cloned by the flow) missed because ``lr_valid``
arrives 542 ps into the cycle and a gate's clock pin is earlier than its registers'. The grade's intake
opens each entry's gate from ``ready_q``, the flush flag and the write pointer. ``dr_ready`` met on every
class in this flow (+29.5 ps into the lanes' gates, +37.0 ps into the staging read enables), less tight
than the plan's estimate of -29 ps, but its required times move with the tree and the delay cells that its
zero minimum input delay brings, so the grade's drain takes it off every gate, macro pin and wide select:
the pins are a multiplexer of the output register and the macros' held beat. With both units the worst
class after global route is the reset pin's bound into its synchronizer::

    setup at the slow corner, global route, clocks propagated
    port rst_n -> flop u_core_reset_sync               5.9         2       0  rst_n -> u_core_reset_sync.stage_first$_DFF_P_/D
    port lr_* -> flop u_intake                        18.8      1045       0  lr_data[372] -> u_intake.g_entry[1].data_q[372]$_DFF_P_/D
    flop u_drain -> port dr_*                         20.5       107       0  u_drain.g_one_pass.held_vector[1]$_SDFFE_PP0P_/QN -> dr_vector_id[1]
    port dr_* -> flop u_drain                         54.3        32       0  dr_ready -> u_drain.vd_vector_id[0]$_SDFFE_PP0P_/D
    macro u_staging -> port dr_*                      74.6       941       0  u_staging.u_regfile[0].u_macro/rdata_out[10] -> dr_data[10]

The grade's placed slack of -37.0 ps is one class, the list store's record-valid registers into the
completion unit's listed counts (19 endpoints), which the tree stage's repair closes (+44.9 ps after global
route, +87.9 ps on the final layout). It is within the 5% of the period (-42 ps) that the plan allows at
placement. The drain band's density rose by about five points with the multiplexers, as planned, and
stays far below the placement density of 0.62.

Floorplan check on the grade's netlist (``make g1200-check-floorplan``)::

    utilization    PASS  46.44% (target 46 +- 1) cells 5941.7 + macros 5617.9 over core 24894.1 um2
    aspect         PASS  die 197.208 x 133.380 um, ratio 1.479 (target 1.5 +- 0.03, long sides north and south)
    pins           PASS  north 1049, south 759, west 163, east 0
    scan           PASS  16 of 16 chains traced, 8279 flops (63 on hclk), chains 0-14 547 to 548 flops

Development sign-off
--------------------

The first whole sign-off of the grade (``make signoff-1200``, on the layout that commit b71d146 builds)
passed every check but coverage: the exclusion of release 1.x's two-pass drain arm, then in the shared
block settings, matched nothing in the grade's drain, which leaves that arm out at 16 banks. The exclusion
moved into release 1.x's configurations. Its figures: setup +7.8 ps at SS (``rst_n`` into its
synchronizer), hold +1.8 ps at FF, drop VDD 2.28% and VSS 2.49%, 158.0 mW at TT (132.6 mW in the
register files), 44,272 placed cells, 49.9% utilization, frozen ports, pins, pin order and outline with
no change, mutants 29 of 30 and 19 of 20 in control logic. The control survivor was in the register block
(``~acknowledge`` stuck at 1 in ``u_csr.access``), which sign-off's draw reached only on the grade's RTL;
the grade's counter bench catches it (a later run with both extra benches: 20 of 20 in control logic).

Failed on the way
-----------------

- The grade's constraint folder first linked release 1.x's drivers and crossings files. The synthesis tool
  reads no linked file, warned 21 times and synthesized without port budgets or derates; the trial's
  first run was on that netlist (final -9.9 ps) and was repeated with plain copies (the table above).
- The session that writes each mode's SDC for the views read release 1.0's constraints for every build,
  so the grade's written func SDC was at 909 ps and read back +39.2 ps against the final stage's +8.4.
  The views check had no item that compared them. It now has one (``agreement``, within 1 ps) with a fault
  case, and the session reads the variant's constraints.
- Two planted faults for the drain-port bench were caught by release 1.1's bench too, under the simulator:
  the held-beat flag kept through the core reset (``dr_valid`` unknown and then high in the reset) and a
  one-cycle bubble after a stall. The fault kept is a drain whose macros read during the core reset, which
  changes the pins with no beat and which release 1.1's bench passes in all ten runs.

Picture
-------

``grade1200.png`` is the grade's final layout (``build/g1200/pnr/13_eco.png``), the same outline, macros and
bands as release 1.0's.
