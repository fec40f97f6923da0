Release 2.1, register-file clock gating
=======================================

Release 2.1 gates the clock of each register-file port of the 1.2 GHz grade by that port's enable. The
grade's RTL gains its own macro wrapper with two clock gates, and the staging unit, list store and top that
carry ``scan_en`` to it (``grade1200/rtl``); the tree stage keeps the gates; everything else is release
2.0's flow at 8 threads. Every figure below names its run.

Port duty on the workload
-------------------------

The grade's clock bench (``make g1200-benches``, ``macro_clock_tb``, ``test=workload`` under the simulator,
3,444 cycles at 833 ps) counts the ``clk`` edges at which each port's enable is high::

    macro clocks, staging read: 16 ports, 33792 enabled edges, 21888 gated-off edges (duty 60.69%)
    macro clocks, staging write: 16 ports, 31444 enabled edges, 24252 gated-off edges (duty 56.46%)
    macro clocks, list read: 4 ports, 9252 enabled edges, 4668 gated-off edges (duty 66.47%)
    macro clocks, list write: 4 ports, 9252 enabled edges, 4676 gated-off edges (duty 66.43%)

At 3.23 mW a port with its clock running, that gives 81.3 mW in the macros with leakage and data pins.

Power by group
--------------

Sign-off's power at TT on ``test=workload`` at 833 ps, from the clean-checkout runs of commit 2ec3992
(release 2.0) and commit 17d19eb (release 2.1), in mW:

=========================== =========== =========== ========
group                       release 2.0 release 2.1 change
=========================== =========== =========== ========
total                       158.0       104.9       -53.1
register files (macro)      132.6       80.5        -52.2
clock network               5.9         5.4         -0.5
sequential                  9.5         9.6         +0.1
combinational               9.9         9.5         -0.4
internal                    142.3       89.8        -52.5
switching                   13.1        12.5        -0.6
leakage                     2.6         2.6         0.0
static drop, VDD / VSS      2.28% /     1.70% /
                            2.49%       1.53%
=========================== =========== =========== ========

The register files land within 1% of the 81.3 mW that the duties give. The 40 gates draw 0.5 mW. The first
layout of the gates (below) drew 104.9 mW with 80.5 mW in the register files in its development sign-off,
so the tree's change moved no power.


Tree stage
----------

The first tree stage for the gates kept each pin on its gate, placed the gate and a BUFx8 beside the pin,
and connected the gate's clock input to the tap (commit 2ee12c3). It built a clean layout, but each gate's
clock input hung on a net at the tree's second level by a wire of 20 to 150 um, 40 such wires against
release 2.0's 20. The line port's capture registers then sat 16 ps ahead of the mean clock arrival at SS
and behind it at FF, and the line port's hold delay cells, inserted on the global-route estimates, left
no setup margin::

    sign-off, commit 2ee12c3's layout (development run)
    setup/func/SS  +0.7 ps  lr_data[487] -> u_intake.g_entry[1].data_q[487]  (hold cells HB1 HB1 HB3)
    hold/func/FF   +2.0 ps

The tree stage now places one more BUFx8 by the tap's driver, which feeds both gates of the register file,
so that the tree's upper net carries one short stub per register file (commit 8668195). The line port's
data paths gained about 13 ps, and the worst path became ``lr_valid`` into ``ready_q`` at +1.8 ps in the
flow (+2.0 ps at sign-off). Its hold delay cell sits on the port net ahead of the port buffer and serves
the other branches of ``lr_valid``. The grade's ECO rounds now repair setup to +5 ps instead of 0
(commit 90b91e3), which took that path to +3.9 ps in the flow (+4.1 ps at sign-off). A run that repaired
hold before routing only beyond 20 ps instead of 10 ps gave +0.1 ps in the flow and was not kept.

================================= ============= ============= ============= =============
run (flow, 8 threads)             setup, flow   setup, sign.  hold, flow    hold, sign.
================================= ============= ============= ============= =============
release 2.0 (clean checkout)      +8.4          +7.8          +2.2          +1.8
gates with wires from the tap     +0.0          +0.7          +2.1          +2.0
same, hold before routing -20 ps  +0.1                        +2.1
one tap buffer per register file  +1.8          +2.0          +2.1          +2.1
same, ECO setup floor +5 ps       +3.9          +4.1          +2.1          +2.1
================================= ============= ============= ============= =============

The macro clock leads over their launching flip-flops after the tree stage, at SS: 49.3 to 109.2 ps
(release 2.0: 57.9 to 104.7 ps).

Path classes
------------

Both layouts are classed with release 2.1's constraints, so release 2.0's reset pin no longer shows as its
worst class (Reset pins in the Specification).

Setup at SS by class (``make g1200-classes``), release 2.0 on its clean-checkout layout beside release
2.1's, in ps. At placement the clocks are ideal; after global route they propagate through the built tree
with wires estimated from the placement; the final layout is timed on sign-off's extraction.

==================================================== ========= ========= ========= ========= ========= =========
class                                                2.0 place 2.1 place 2.0 route 2.1 route 2.0 final 2.1 final
==================================================== ========= ========= ========= ========= ========= =========
macro u_staging -> port dr_*                         +74.4     +79.0     +74.6     +74.4     +96.4     +87.9
macro u_staging -> flop u_drain                      +514.2    +493.3    +528.0    +527.5    +536.8    +530.7
macro u_list_store -> flop u_intake                  +518.0    +517.2    +568.8    +537.6    +585.1    +540.6
flop u_intake -> macro gate u_list_store (list read)           +153.5              +50.7               +77.3
flop u_list_store -> macro gate u_list_store (take)            +118.2              +100.9              +117.1
flop u_drain, u_csr -> macro gate u_staging (read)             +222.2              +107.6              +147.2
flop u_bank -> macro gate u_staging (write)                    +263.9              +139.5              +153.4
port lr_* -> flop u_intake                           +34.9     +60.5     +18.8     +2.5      +11.2     +3.9
worst of all classes                                 -37.0     +21.9     +18.8     +2.5      +11.2     +3.9
==================================================== ========= ========= ========= ========= ========= =========

Every macro gate's enable starts at a flip-flop: the intake's stage and entry registers for the list
read, the list store's port registers for ``take``, the drain's read select at placement and ``CTRL``'s
drain enable (``u_csr.control[2]``) after the tree for the staging read, and the bank's registered write
enable for the staging write. No class starts at a port.


Hold buffers by class
---------------------

``make g1200-hold-buffers`` on the final layout; each buffer takes the class of its worst hold path at FF.
Median over the class: buffers in series, delay added and hold slack left at FF, in ps.

================================== ========= ========= =================== ===================
class                              2.0       2.1       2.0 series, added,  2.1 series, added,
                                   buffers   buffers   slack               slack
================================== ========= ========= =================== ===================
line port                          1,023     1,053     2, 28.0, 8.7        2, 35.9, 9.9
list port                          349       369       2, 28.3, 8.5        2, 35.8, 12.9
other input ports                  12        12
scan shift hop                     23        29        1, 18.4, 14.4       1, 18.1, 12.7
into a register file               1         10        1, 42.6, 43.4       1, 41.2, 47.2
different clock-gate branches      7         0
total                              1,415     1,473
================================== ========= ========= =================== ===================

The tree stage placed 843 hold buffers (release 2.0: 718), global route 71 (74) and the ECO rounds 537
(608). The ten into the register files sit on staging write data from the banks' registers, whose
macro clock leads them by the least lead of the grade (49.3 ps at SS). With the first tree of the gates,
whose upper nets carried the gates' wires, there were 89 such buffers and the global-route repair placed
504 hold buffers, most of them on the line port.


Clean-checkout sign-off
-----------------------

One clean checkout of commit 17d19eb (``build/`` empty, ``SIGNOFF_JOBS=12``) ran, in turn,
``make signoff-1200 SIGNOFF_FLAGS=--record`` (50 minutes with both layouts), ``make signoff`` and
``make signoff-eco1``. The first, run alone, built release 1.0's final DEF before its frozen check, and
that DEF came out byte-identical to release 1.0's (md5 211ef19eac86ae880634e375ea5432b4). The grade's
final DEF equals the development build's (md5 688777a5). The verdicts::

    SIGNOFF PASS choshi_grc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS choshi_grc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS choshi_grc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Excerpts of the grade's report (``build/g1200/signoff/choshi_grc_1200/report.json``)::

    slack     setup/func/SS    0.004099 ns (at least 0), lr_valid to u_intake.ready_q$_SDFF_PP0_/D
              hold/func/FF     0.002077 ns (at least 0), u_drain.g_one_pass.g_lane[7].lane_select$_SDFF_PP1_/QN
                               to u_drain.g_one_pass.g_lane[7].data_q[30]$_DFF_P_/SI
              setup/shift/SS   6.0265 ns (at least 0), rst_n to u_bank[15].error_offset$_SDFF_PP0_/D
    power     total            104.9 mW on the run test=workload, mode func, corner TT
    ir        drop/VDD         1.7026 % (at most 3), 11.9 mV
              drop/VSS         1.5319 % (at most 3), 10.7 mV at u_list_store.u_regfile[2].u_macro_4308
    goals     power_mw 104.95 (at most 115); bench_line_rate_pct 100 (at least 100);
              bench_write_latency_cycles 5 (at most 6); bench_drain_cycles 16 (at most 16);
              die_area_um2 26304 (at most 26304)
    frozen    ports, pins, pin_order, outline   0 changes
    equiv     registers        8319 of 8319 registers' next states proved equal to the synthesised netlist
              clocks           8279 of 8279 registers' clocks and edges proved equal to the synthesised netlist
    mutants   all              96.667 % (at least 85), 29 of 30 caught
              control          100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    coverage  lines            99.573 % (at least 90), 466 of 468 covered
              branches         99.419 % (at least 90), 171 of 172 covered
    electrical                 13 of 13 items passed
    figures   placed_cells 44329, utilisation_pct 49.95, macro_power_mw 80.46, clock_power_mw 5.43,
              clock_skew_ns 0.0240, port_skew_ns 0.0098

The ``rst_n`` path into its synchronizer met by +247.3 ps at SS under the new bound, and ``hresetn`` by
+1,944.3 ps. The project's own checks on the same build::

    check_floorplan: PASS build/g1200/pnr/7_place.def (11 items)  utilization 46.55%
    gate-path check: PASS 40 macro pins of 20 fakeregfile_128x64 in build/g1200/final/choshi_grc.v
    check_gds_layers: PASS build/g1200/final/choshi_grc.gds: 40 layers with shapes, highest metal M7
    check_vt_share: PASS build/g1200/final/choshi_grc.v: SLVT 1682 of 44329 instances, 3.79% (at most 28%)
    scan_shift: PASS, 16 chains shifted 612 cycles at 10.0 ns
    xcheck: PASS, 303 core and 109 fabric cycles sampled after reset, no control output unknown
    check_views: PASS build/g1200/views (12 items)  readback func slow setup 3.9, func fast hold 2.1
    check-views-faults: 0 of 8 cases failed
    g1200-bench-faults: 0 failed (read_in_reset, csr_repeated_access, gate_open)

CI (``.ci/run`` in a clean clone with an empty home) on commit 7048ebd, the documents of this run on top of
17d19eb: 15 of 15 steps passed in 13.3 minutes, the grade's lane with its three benches and their faults
and the gate-path check on the synthesized netlist with its netlist cases among them.

Failed on the way
-----------------

- The gate-path check first failed on the routed netlist: timing repair had split the list store's read
  enable into inverter pairs, so the gate's enable and the macro's ``ren_in`` were different nets of the
  same signal. The check now traces both through buffers and inverters and compares the source and the
  parity, and a fault case with one inverter on a gate's enable must fail.
- Sign-off's mutant check runs every extra bench on a flat netlist, where the hierarchical references of
  the first clock bench (``bench.dut.u_staging.u_regfile[i].u_macro``) do not exist, and it failed to
  build. The bench now binds its checker to the macro module.
- Two make runs side by side in one checkout raced on the technology folder's checksum file; the runs were
  repeated one after the other.

Picture
-------

``grade1200_power.png`` is release 2.1's final layout (``build/g1200/pnr/13_eco.png`` of the clean checkout).
The outline, macros and bands are release 1.0's; the gates and their buffers sit in the channels beside the
macros' clock pins.
