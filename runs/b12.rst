Derivative choshi_grc_b12, first full pass
==========================================

choshi_grc_b12 is release 1.1's function with ``NUM_BANKS`` at 12, 12 staging and 4 list register files,
its own drain unit (``b12/rtl/grc_drain.sv``), constraints (``b12/constraints``) and settings
(``b12/settings.tcl``), built into ``build/b12`` by ``make b12``. The flow is release 1.0's at 8 threads; the
floorplan script derives the counts, pairs, bank order and lane groups from the netlist. This record has
the trial at global route, the grid solve, and the first full pass with its sign-off. The derivative is
not yet released.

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
document (Derivative choshi_grc_b12). ``signoff/pending`` stays empty. The derivative is not released:
its bench patch joins the locked limits first (B12-5), then closure and the clean-checkout run.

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
