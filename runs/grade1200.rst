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

Clean-checkout sign-off
-----------------------

One clean checkout of commit 2ec3992 (``build/`` empty) ran, in turn, ``make signoff SIGNOFF_JOBS=12``
(release 1.0, 33 minutes), ``make signoff-eco1 SIGNOFF_JOBS=12`` (release 1.1, 35 minutes) and
``make signoff-1200 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` (release 2.0, 38 minutes). Release 1.0's
final DEF came out byte-identical to its earlier builds (md5 211ef19eac86ae880634e375ea5432b4). The
verdicts::

    SIGNOFF PASS choshi_grc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS choshi_grc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS choshi_grc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's record check compared its figures with ``signoff.csv`` and passed; the grade's wrote its 17
figures there for the first time (``runs/signoff.csv``). Every figure of the grade equals the development
sign-off's, and the layout picture is the same file. Excerpts of the grade's report
(``build/g1200/signoff/choshi_grc_1200/report.json``)::

    slack     setup/func/SS    0.007772 ns (at least 0), rst_n to u_core_reset_sync.stage_first$_DFF_P_/D
              hold/func/FF     0.001757 ns (at least 0), el_rec_index[120] to u_list_store.port_rec_index[120]$_DFF_P_/D
              setup/shift/SS   6.0351 ns (at least 0), rst_n to u_bank[10].error_offset$_SDFF_PP0_/D
              hold/shift/FF    0.001757 ns (at least 0), el_rec_index[120] to u_list_store.port_rec_index[120]$_DFF_P_/D
    ir        drop/VDD         2.2831 % (at most 3), 16 mV at u_staging.u_regfile[15].u_macro (190.642, 100.512)
              drop/VSS         2.4926 % (at most 3), 17.4 mV at u_staging.u_regfile[0].u_macro (6.664, 100.128)
    power     total            158 mW on the run test=workload, mode func, corner TT
    frozen    ports, pins, pin_order, outline   0 changes
    equiv     registers        8279 of 8279 registers' next states proved equal to the synthesised netlist
    mutants   all              96.667 % (at least 85), 29 of 30 caught
              control          100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    coverage  lines            99.573 % (at least 90), 466 of 468 covered
              branches         99.419 % (at least 90), 171 of 172 covered
    routing   rules            0 violations
    goals     bench_line_rate_pct 100 (at least 100); bench_write_latency_cycles 5 (at most 6);
              bench_drain_cycles 16 (at most 16); die_area_um2 26304 (at most 26304)
    figures   placed_cells 44272, utilisation_pct 49.91, macro_power_mw 132.61, clock_skew_ns 0.0303

The project's own checks on the same build (``make signoff-1200``)::

    check_floorplan: PASS build/g1200/pnr/7_place.def (11 items)  utilization 46.44%
    check_gds_layers: PASS build/g1200/final/choshi_grc.gds: 40 layers with shapes, highest metal M7
    check_vt_share: PASS build/g1200/final/choshi_grc.v: SLVT 2188 of 44272 instances, 4.94% (at most 28%)
    scan_shift: PASS, 16 chains shifted 612 cycles at 10.0 ns
    xcheck: PASS, 303 core and 109 fabric cycles sampled after reset, no control output unknown
    check_views: PASS build/g1200/views (12 items)  readback func slow setup 8.4, func fast hold 2.2
    agreement      PASS  setup 8.4 against 8.4, hold 2.2 against 2.2
    check-faults: 8 views fault cases and 2 bench faults fail on their bad inputs

Slack along the way, worst setup at SS in the functional mode: -37.0 ps placed (ideal clocks), +5.9 ps
after global route by path class (-15.3 ps by the flow's own global-route parasitics), +8.4 ps on the
final layout in the flow and +7.8 ps in sign-off. Hold at FF: +2.2 ps in the flow, +1.8 ps in sign-off.

CI (``.ci/run`` in a clean clone with an empty home) on commit 3029d14, the documents of this run on
top of 2ec3992: 13 of 13 steps passed in 13.6 minutes, the grade's lane (sign-off's lock, design and bench
checks on the grade, its two benches and their faults, its flow through global placement and floorplan
check) among them.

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
