Derivative choshi_grc_b12, first full pass and release 3.0
==========================================================

choshi_grc_b12 is release 1.1's function with ``NUM_BANKS`` at 12, 12 staging and 4 list register files,
its own drain unit (``b12/rtl/grc_drain.sv``), constraints (``b12/constraints``) and settings
(``b12/settings.tcl``), built into ``build/b12`` by ``make b12``. The flow is release 1.0's at 8 threads; the
floorplan script derives the counts, pairs, bank order and lane groups from the netlist. This record has
the trial at global route, the grid solve, the first full pass with its sign-off, and the release run of
release 3.0 from a clean checkout.

Trial at global route
---------------------

Every trial ran synthesis (31,079 cells, 7,361 registers, area 9,001.1 um2, the estimate met by 51 ps)
through the floorplan, grid, global placement, tree and global route in ``build/b12``. Overflow is the
router's count of gcell edges and tracks over the adjusted capacity after its repair passes; every trial
had free tracks on all of them. Setup is the flow's worst slack at SS after the global route.

============================================ ========== ================== ========== ==============
run                                          pin order  overflow (edges /  setup (ps) wire (um)
                                                        tracks)
============================================ ========== ================== ========== ==============
first settings: list lift 8.64 um, M7 pitch  group      157 / 157          -35.1
2.7 um, placement density 0.62
same settings                                lane       488 / 498          -37.8
list lift 12 um, M7 pitch 2.16 um            group      148 / 151          -23.6
same, placement density 0.55 (kept)          group      43 / 45            -8.7       554,977
list lift 14 um, bump origin y 22.7 um       group      30 / 30            -50.5
kept settings (``make b12-lane-order``)      lane       796 / 879          -38.3      617,464
============================================ ========== ================== ========== ==============

The worst path of the first trial ran from ``lr_valid`` to the enable of an intake clock gate.
Lifting the list macros 12 um and the denser M7, both chosen for the VSS drop (below), took the setup
from -35.1 to -23.6 ps at about the same overflow. Lowering the placement density from 0.62 to 0.55 cut
the overflow from 151 to 45 tracks and the setup to -8.7 ps, which the tree and the ECO rounds then
closed (+19.9 ps, below). Lifting the list macros 14 um with the bump origin moved down took the
overflow to 30 tracks but the setup to -50.5 ps, and was not kept.

In lane order, release 1.x's pin order, each bank's read bus reaches pins at both ends of the north
edge. With the kept settings the same netlist routed with 879 tracks over the adjusted capacity on 796
edges, against 45 on 43 in group order, and 11% more wire (B12-1).

Grid solve
----------

``make b12-grid`` solves the static drop of both rails on a trial layout with the flow's power-grid
analysis, with bump sources at the origin (28, 24) um written by ``flow/bumps.py`` and instance powers
from release 1.0's sign-off power report, by instance name where it exists and by cell otherwise, and
the register files by their kind. An earlier model that spread the block's power over the cells by area
was discarded for this one, since most of the power is in the register files. The bar is 3% of 0.70 V (21.0 mV).

=============================================== ============== ============ ============ ==========
grid                                            layout         VDD (mV)     VSS (mV)     power (mW)
=============================================== ============== ============ ============ ==========
release 1.0's M7 pitch (2.7 um) and list lift   global place,  16.3         20.5         111.9
(8.64 um)                                       legalized
M7 pitch 2.16 um                                same           15.0         18.8         111.9
list lift 12 um                                 same           16.5         18.1         111.9
list lift 16 um                                 same           16.4         15.3         111.9
list lift 12 um, M7 2.16 um                     same           15.2         16.8         111.9
list lift 16 um, M7 2.16 um                     same           15.1         14.4         111.9
lift 12, M7 2.16, drain band 14.04 um           same           17.4         16.9         111.9
bump origin x 3 um                              same           17.4         21.5         111.9
first settings                                  tree built     18.0         23.6         118.5
kept settings (lift 12, M7 2.16, drain 17.1)    tree built     15.7         20.1         118.8
lift 14, origin y 22.7                          tree built     16.8         19.3
=============================================== ============== ============ ============ ==========

VSS has its pads at y = 49 and 99 um only, the furthest from the south edge. A denser M7 and lifting the
list macros both lowered VSS. The drain band of 17.1 um centres the staging row between the VDD row at
74 um and the VSS row at 99 um; a band of 14.04 um left VSS where it was and added 2.2 mV to VDD. The kept grid stands 0.9 mV under the bar on
VSS on the trial, so sign-off's figure on the final layout decides (below).

First full pass
---------------

``make signoff-b12`` on a fresh machine (commit 9d3329b) rebuilt the derivative to the same final DEF as
an earlier run of the same settings (md5 9b6f9b93), and release 1.0's final DEF to its release checksum
(211ef19e) for the frozen check. ``make grade-1200`` on the same machine rebuilt release 2.1's final DEF
to its checksum (688777a5), so the floorplan by query changed neither release's layout. Flow figures at 8 threads:

=============================================== ==========================================================
figure                                          choshi_grc_b12
=============================================== ==========================================================
netlist                                         38,461 instances (16 macros) and 1,971 ports in the views
placed instances without fill                   40,560
utilization, after the scan swap / routed       46.07% / 49.7%
die                                             181.062 x 122.580 um (22,194.6 um2), core 176.742 x 118.260
global route                                    43 edges, 45 tracks over the adjusted capacity, free tracks
router                                          0 DRC violations
setup, func, SS (flow, sign-off's extraction)   +19.9 ps
hold, func, FF                                  +2.4 ps
setup / hold, shift                             +6,059.1 ps at SS / +2.4 ps at FF (views' read-back)
SLVT share                                      1,598 of 38,445, 4.16%
scan                                            16 chains: 15 of 486 to 487 flops, one of 63 on ``hclk``
=============================================== ==========================================================

The project's checks on the same build passed: floorplan check (11 items), GDS layers (nothing above
M7), SLVT share, scan shift (16 chains, 551 cycles), four-state check on the derivative's RTL, views
with read-back (12 items, setup +19.9 and hold +2.4 ps agreeing with the flow) and their 8 fault
cases, the bench (11 of 11 runs) and its planted fault.

Sign-off
--------

``signoff run signoff/choshi_grc_b12.toml -j 12`` on the same build, with the frozen check comparing the
port list against release 1.0's final DEF. The first run failed one check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for choshi_grc_b12: run once with --record, and commit it
    SIGNOFF FAIL choshi_grc_b12 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every other check passed. A second run of the same build with ``--record`` wrote the derivative's 19
figures into ``runs/signoff.csv``::

    PASS  frozen       1 of 1 items passed, 265 s
    PASS  mutants      2 of 2 items passed, 1489 s
    PASS  ir           2 of 2 items passed, 1673 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS choshi_grc_b12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of the first run from its ``report.json``, shortened (the second run gave the same figures)::

    frozen  ports     0 changes
    ir      drop/VDD  1.611 % (at most 3), 11.3 mV at u_staging.u_regfile[5].u_macro (55.048, 86.64)
    ir      drop/VSS  2.3863 % (at most 3), 16.7 mV at _33978_ (83.457, 12.42)
    power   total     115.2 mW on the run test=workload, mode func, corner TT
    clocks  port_skew/func/SS/clk  0.014727 ns (at most 0.04545), ...; 0 of 2396 port registers over
    mutants all       90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants control   100 % (at least 70), 20 of 20 caught (5 others proved equivalent)
    coverage lines    99.572 % (at least 90), 465 of 467 covered
    drc     deck      ran 258 rules; the deck ran on 50 of the die's 247 windows
    goals   bench_line_accept_pct 100 (at least 100), bench_line_rate_pct 72 (at least 68),
            bench_write_latency_cycles 5 (at most 6), bench_drain_cycles 31 (at most 32),
            bench_drain_period_cycles 32 (at most 32), die_area_um2 22195 (at most 22195)

Sign-off's figures: setup +16.4 ps at SS and hold +1.8 ps at FF in the functional mode, +6,051.7 ps and
+1.8 ps in the shift mode; 38,445 placed cells, 49.7%; 453,546 um of wire; 0 router and 0 DRC
violations (38,179 markers in 13 rules that stock blocks also break not judged); mean ``clk`` arrival
281.3 ps at SS. The three surviving mutants and why no test catches them are in the Verification
document (Derivative choshi_grc_b12). ``signoff/pending`` stays empty. This pass was not the release,
since the bench patch was not yet locked (B12-5); release 3.0 below followed once it was.

Release 3.0
-----------

One clean checkout of commit b9d6931 (``build/`` a link to an empty folder under ``/var/cache``, the
locked limits in ``../shared/lock`` with ``b12/bench.patch`` among them) ran ``make signoff-b12
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` first and alone (40 min), and then, in turn, ``make signoff``,
``make signoff-eco1`` and ``make signoff-1200`` with ``SIGNOFF_JOBS=12`` against their existing record
rows. The verdicts::

    SIGNOFF PASS choshi_grc_b12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS choshi_grc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS choshi_grc_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS choshi_grc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three later runs took 35, 36 and 37 minutes, their record checks compared 19 figures each with
``runs/signoff.csv`` and passed, and their own checks passed (floorplan, GDS layers, SLVT share, scan
shift, four-state check, views with read-back, and the grade's benches and gate-path checks with their
faults). Release 1.1's frozen check and planted fault passed as before.

The derivative's run wrote its 19 figures into ``runs/signoff.csv``, and the file came out byte-identical
to the first full pass's record, since the layout is the same: the final DEFs of this build are

=========================== ==================================== ==========================================
final DEF                   md5                                  same as
=========================== ==================================== ==========================================
choshi_grc_b12              9b6f9b93562e74828e0c48af8d7e0892     the first full pass (no RTL change)
release 1.0                 211ef19eac86ae880634e375ea5432b4     its release checksum
release 1.1                 8c12c550dd3b52daf88a63a95fae2ae9     the ECO's first build
release 2.1                 688777a59f5c56188e5e45a8b7bc8265     its release checksum
=========================== ==================================== ==========================================

The derivative's RTL, flow scripts and settings did not change after the first full pass: the white-box
checkers, the drain-enable bench and the four-state run for vector IDs 5 to 7 are benches, and the
four out-of-range reads that synthesis warns of (its lines are kept in ``tools/logs/b12_synth.txt``)
need no fix (Specification, Vector IDs above the capacity),
so the layout picture (``b12.png``) is this build's too, byte for byte.

Sign-off's figures of the derivative (``report.json`` of the run above):

=============================================== ==========================================================
figure                                          choshi_grc_b12, release 3.0
=============================================== ==========================================================
setup, func, SS / TT / FF                       +16.4 / +98.5 / +143.0 ps
hold, func, FF / TT / SS                        +1.8 / +9.7 / +16.1 ps
setup / hold, shift                             +6,051.7 ps at SS / +1.8 ps at FF
static IR drop, VDD / VSS                       1.61% (11.3 mV) / 2.39% (16.7 mV), bar 3%
power at TT on the workload                     115.2 mW: register files 97.5, clock 4.1, leakage 2.1
placed cells without fill, taps and decaps      38,445 (31,045 logic cells, 7,361 registers)
utilization routed                              49.7% (46.07% after the scan swap, floorplan check)
die, core                                       181.062 x 122.580 um (22,194.6 um2), 176.742 x 118.260 um
wire, vias                                      453,546 um, 496,351
router violations, DRC violations               0, 0 (deck on 50 of 247 windows; 38,179 stock markers)
mutants, control mutants                        27 of 30 (90%), 20 of 20
coverage, lines / branches                      99.57% / 99.43%
goals                                           line acceptance 100, line rate 72, write latency 5, drain 31,
                                                drain period 32, die area 22,195 um2 (6 of 6)
lock                                            0 of 10 locked files missing or changed
=============================================== ==========================================================

The worst setup path of the functional mode at SS, from ``timing/func/SS/setup.rpt`` (the clock tree's
buffers left out)::

    Startpoint: lr_valid (input port clocked by clk)
    Endpoint: u_intake.g_entry[0].u_gate.u_icg_copy1
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1    7.6377    0.0377    0.0163    0.0163 ^ clk (in)
       ...   (launch clock tree to the input delay's reference register)
                        0.0233    0.0010    0.3061 ^ u_drain.g_lane[5].data_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.5900    0.8961 ^ input external delay
         1    5.6997    0.0305    0.0124    0.9085 ^ lr_valid (in)
         3    2.9068    0.0165    0.0296    0.9381 ^ port_buffer7403/Y (BUFx4_ASAP7_75t_SL)
         2   10.6410    0.0280    0.0272    0.9653 ^ remap8026/Y (AND2x6_ASAP7_75t_SL)
         6   14.4581    0.0312    0.0307    0.9960 ^ rebuffer8011/Y (BUFx6f_ASAP7_75t_SL)
                        0.0319    0.0026    0.9986 ^ u_intake.g_entry[0].u_gate.u_icg_copy1/ENA (ICGx1_ASAP7_75t_R)
                                            0.9986   data arrival time
    
                                  0.9090    0.9090   clock clk (rise edge)
                                  0.0000    0.9090   clock source latency
         1    7.0266    0.0354    0.0137    0.9227 ^ clk (in)
       ...   (capture clock tree)
                        0.0147    0.0007    1.1079 ^ u_intake.g_entry[0].u_gate.u_icg_copy1/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0270    1.0809   clock uncertainty
                                  0.0000    1.0809   clock reconvergence pessimism
                                 -0.0659    1.0150   library setup time
                                            1.0150   data required time
    -------------------------------------------------------------------------------------
                                            1.0150   data required time
                                           -0.9986   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0164   slack (MET)

Other reports, shortened::

    ir/VDD.log      Worstcase IR drop: 1.13e-02 V, Percentage drop  : 1.61 %
    ir/VSS.log      Worstcase IR drop: 1.67e-02 V, Average IR drop  : 4.94e-03 V
    ir              drop/VDD 1.611 % (at most 3), 11.3 mV at u_staging.u_regfile[5].u_macro (55.048, 86.64)
                    drop/VSS 2.3863 % (at most 3), 16.7 mV at _33978_ (83.457, 12.42)
    power           annotated 100 % (at least 95), of 172463 pins
                    total 115.2 mW on the run test=workload, mode func, corner TT
    timing/func/FF/hold.rpt   lr_data[472] -> u_intake.g_entry[0].data_q[472], 0.0018 slack (MET)

Ahead of the command, ``make signoff-b12`` ran the project's checks on the same build, all passing: the
floorplan check (11 items), GDS layers, SLVT share (4.16%), scan shift (16 chains), the four-state check,
the views with read-back (+19.9 / +2.4 ps) and their 8 fault cases, the bench under the white-box
checkers (11 of 11 at 12 banks), release 1.1's RTL at 16 banks under both benches (10 logs equal) and
under the checkers (11 of 11), the drain-enable bench (seeds 1 and 2 at 12 and 16 banks), the three
planted faults of ``make b12-bench-fault`` and the three of ``make b12-check-faults``, and the four-state
run with lists for vector IDs 5 to 7.

What failed on the way
----------------------

- The first floorplan of the derivative failed the floorplan check's keep-outs item: one list macro
  snapped to a site further off its partner than the channel, and the channel's blockage stopped short
  of it. The channel blockage now reaches the partner where it stands (commit 1ad76e8).
- The grid solve's first power model spread the block's power by area and was discarded (above).
- The grid analysis refused the global placement, whose cells are not yet legal; the solve now
  legalizes a copy first (``GRID_LEGALIZE``).
- Two makes started side by side in one checkout both rewrote the technology derivation's checksum
  file; the derivative's runs in one checkout are started one at a time.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 2bca7a5, with an empty home folder, ran its four lanes side by side
(release 1.x, its flow through placement, the grade and the derivative): 19 of 19 steps passed in 12 min 24 s
(real time). After the bench targets' make function got a name that names no simulator, a clean clone of
commit b41136d passed the same 19 steps in 11 min 21 s. The derivative's lane ran sign-off's lock, design, bench and mutant checks on the patched
copy, the planted drain fault, the flow through placement with the floorplan check, and sign-off's early
check (SIGNOFF PARTIAL, 5 of 5 passed).

With the white-box checks, CI's derivative lane grew from four steps to nine: sign-off's lock, design,
bench and mutant checks, the bench under the checkers at 12 banks, the 16-bank comparison and checked runs,
the drain-enable bench, release 1.1's drain as a fault for all three drain-disable checks, the checkers'
planted faults, the four-state run for vector IDs 5 to 7, the floorplan check and sign-off's early check.
A clean clone of commit b9d6931 passed 24 of 24 steps in 14 min 2 s, and one of commit 02f0411 (records
and documents only after b9d6931) in 10 min 32 s.
