# choshi-grc

choshi-grc is the indexed-gather return coalescer of one core of a long-vector processor. It takes 64-byte
line responses from the L2 return network, writes each line's 32-bit words into the element slots that the
line's element list names, and drains every completed 256-element vector to the vector register file at 16
elements a cycle. It is built flat in ASAP7 on a seven-layer metal stack (M1 to M7) at 1.1 GHz at the slow
corner, with 16 staging banks and 20 two-port 128x64 register-file macros. Release 2.0 is its 1.2 GHz speed grade,
choshi_grc_1200, in the same outline and pin map, and release 2.1 is that grade with each register-file port's
clock gated by its enable. Release 3.0 is choshi_grc_b12, a 12-bank derivative in an outline of its own, and
release 3.1 is that derivative with spare cells and revision cells for changes in metal alone. Release 3.2 is
release 3.1 changed in metal and vias alone: writes to `ID`, `OCCUPANCY` and `CONFIG` refused, revision 0x02.

![routed layout](runs/closure.png)

## Targets and results

The design is signed off. A whole sign-off of commit 3317b98 from a clean checkout ended in SIGNOFF PASS,
and the project's own checks passed on the same build. The release 1.0 commit 6ee2cac passed
the same way from a clean checkout, 29 checks with the record of these figures, on the same layout, and
passed again under sign-off's release bars (record: [runs/signoff_release.rst](runs/signoff_release.rst)). Figures below come from that run unless the last
column names another. Figures that involve the register-file macros rest on their typical-only timing view
and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (func, shift) | 909 ps, 27 ps uncertainty, 5% OCV | +10.1 ps worst slack | sign-off |
| hold at FF (func, shift) | 8 ps uncertainty | +1.9 ps worst slack | sign-off |
| fabric clock | 2.5 ns | met | sign-off |
| line rate | 100% | 100% | bench, test=workload |
| write latency | at most 6 cycles | 5 cycles | bench, test=workload |
| vector drain | 16 cycles | 16 cycles | bench, test=workload |
| SLVT share | at most 28% of instances | 3.16% | check-vt |
| utilization (cells after scan and macros over the core) | 46% | 45.8% after the scan swap, 49.4% routed | check-floorplan, sign-off |
| outline | 1.5:1, long sides north and south | die 197.208 x 133.380 um (1.48:1), core 192.888 x 129.060 um (1.49:1) | check-floorplan, sign-off goal |
| static IR drop per rail | at most 3% | VDD 2.09%, VSS 2.28% | sign-off |
| instances | about 50,000 | 42,992 placed cells without fill, taps and decaps; 1,508 of them hold buffers | sign-off, make hold-buffers |
| top layer | M7, no shape above | M7 | check-gds |
| scan | 16 chains, full scan | 16 chains of 545 to 546 flip-flops, 63 on hclk | scan-shift |
| power | | 144.2 mW at TT on the workload, 121.7 mW of it in the macros | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, nothing in signoff/pending | sign-off |

## Status

The RTL is frozen at commit c4d7768, and the layout that the committed flow builds passes the whole
sign-off. The closure after the power grid (record: [runs/closure.rst](runs/closure.rst)) made the flow
time its ECO rounds on sign-off's extraction, which it now follows within 0.3 ps on hold, kept every port
buffer, reordered the scan chains by clock-tree leaf and halved the hold buffers. The outline that 46%
utilization gives from the frozen netlist is a die of 197.208 x 133.380 um (26,304 um2), a goal of the
specification's limits.

## Release 3.2, metal-only change of release 3.1 (choshi_grc_b12_eco1)

Release 3.2 is release 3.1's routed database with the change table `b12_eco1/eco_draft.tsv` applied in
wires and vias: 14 spare cells of islands `spare_15` and `spare_09`, three register data pins and two
revision readers rewired, so that writes to `ID`, `OCCUPANCY` and `CONFIG` are refused with an AHB ERROR and
`ID` reads 0x47524302. `make b12-eco1-layout` rebuilds release 3.1 to its final DEF (md5 a3109115), checks
the table against that database, applies it, routes the 38 changed nets with every other net held as fixed
wiring and M5 as the top layer, and splices their wiring into the final DEF; `make b12-eco1-masks` lists
the masks that differ from 3.1's GDS, and `make signoff-b12-eco1` runs the project's checks and the whole
sign-off. Record: [runs/b12_eco1.rst](runs/b12_eco1.rst).

Release 3.2 was signed off from one clean checkout of commit 1aa0cb0: `make signoff-b12-eco1
SIGNOFF_FLAGS=--record`, first and alone, ended in SIGNOFF PASS (30 checks; not applicable: antenna,
rebuilt, levels, record) with 3.2's 19 figures in `runs/signoff.csv`; `signoff/pending` is empty. The
figures below come from that run. In the same checkout the final DEFs of releases 3.1, 3.0, 1.0 and 2.1
rebuilt unchanged (a3109115, 9b6f9b93, 211ef19e, 688777a5); 3.2's is 1be1e790.

| figure (sign-off of release 3.2) | release 3.2 | release 3.1 |
|---|---|---|
| cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; 38 (at most 38) | - |
| frozen against 3.1's final DEF | ports, pins, pin order, outline, base layers, clock tree, M6, V6, M7: 0 changes | - |
| masks that differ from 3.1 | M2, M3, M4, M5, V1, V2, V3, V4 | - |
| changed paths, func, setup SS / FF, hold SS / FF | +1,823.7 / +2,159.7 / +111.9 / +48.7 ps (flow's report) | - |
| changed paths, shift, setup SS / FF, hold SS / FF | +6,546.0 / +6,777.3 / +111.9 / +48.7 ps (flow's report) | - |
| setup, func, at SS / TT / FF | +10.5 / +87.0 / +130.2 ps | +11.5 / +87.0 / +130.2 ps |
| hold, func, at FF / TT / SS | +2.1 / +3.0 / +4.9 ps | +2.1 / +3.0 / +5.9 ps |
| setup / hold, shift | +5,907.6 ps at SS / +2.1 ps at FF | +5,908.6 / +2.1 ps |
| static IR drop, VDD / VSS | 1.61% (11.3 mV) / 2.48% (17.4 mV) | the same |
| power at TT on the workload | 115.0 mW | 115.0 mW |
| wire | 456,069 um | 455,746 um |

Closed: the change on the routed database, its sign-off, the mask list, the spare cells used (14) and free
(631) per island in the integration notes. Open: sign-off's rtl check passed but 4 of its 25,515 compare
points (`u_csr.event_count[1]` to `[4]`) rest on random cycles, not a proof (its equiv check against the
synthesis of the patched RTL proves all 7,361 registers); the project's own netlist-against-RTL
equivalence job ends undecided (INCONCLUSIVE) on the derivative and is never counted as a pass (see
tools/README.rst); sign-off's setup at SS is 1 ps lower than 3.1's, from a 1 ps later reference clock
arrival of the port budget, whose cause in the extraction was not traced; hold at FF (+2.1 ps) and setup
(+10.5 ps) stay thin; the apply stage's check for a spare already in use in the database has no planted
case of its own.

## Release 3.1, derivative with spare cells (choshi_grc_b12_spares)

Release 3.1 is release 3.0 with a base for changes in metal alone: 43 islands of spare cells (each 15
spare cells of the regular threshold, among them one flip-flop, and two tie-low cells that hold every
input low) on a grid derived from the derivative's rows and staging row, and `ID[7:0]`, the revision
(0x01), taken from a tie-high and a tie-low cell per bit. Ports, pins, pin order, outline, bumps and grid
are release 3.0's, and so is the function. It is built beside the derivative into `build/b12_spares` from
`b12_spares/`; `rtl/`, `tb/`, `model/`, `eco/`, `grade1200/` and `b12/` are unchanged, and release 3.0,
1.0 and 2.1 rebuild to their final DEFs (9b6f9b93, 211ef19e, 688777a5). `make b12-spares` builds it with
its views, `make b12-spares-list` lists every spare and revision cell with its place and nets, and `make
signoff-b12-spares` runs the project's checks and its sign-off. Record: [runs/b12_spares.rst](runs/b12_spares.rst).

Release 3.1 was signed off from one clean checkout of commit cd7e8e2: `make signoff-b12-spares
SIGNOFF_FLAGS=--record`, first and alone, rebuilt release 3.0 to its final DEF (9b6f9b93) for the frozen
check, ran the project's checks (all passed) and ended in SIGNOFF PASS (29 checks; not applicable:
antenna, rebuilt, levels, faults, record), with 3.1's 19 figures written to `runs/signoff.csv`;
`signoff/pending` is empty. The figures below come from that run.

| figure (sign-off of release 3.1) | release 3.1 | release 3.0 |
|---|---|---|
| setup, func, at SS / TT / FF | +11.5 / +87.0 / +130.2 ps | +16.4 ps at SS |
| hold, func, at FF / TT / SS | +2.1 / +3.0 / +5.9 ps | +1.8 ps at FF |
| setup / hold, shift | +5,908.6 ps at SS / +2.1 ps at FF | +6,051.7 / +1.8 ps |
| static IR drop, VDD / VSS | 1.61% (11.3 mV) / 2.48% (17.4 mV) | 1.61% / 2.39% |
| power at TT on the workload (register files, clock, leakage) | 115.0 mW (97.5, 4.1, 2.1) | 115.2 mW |
| placed cells without fill, taps and decaps | 38,152: 37,405 functional, 731 spare cells and ties, 16 revision cells | 38,445 |
| utilization after the scan swap / with the islands / routed | 45.92% / 46.30% / 50.0% | 46.07% / - / 49.7% |
| islands, farthest row site from an island centre | 43 (two in the staging row's strip), 14.97 um | - |
| SLVT share, mutants, coverage (lines, branches) | 3.15%, 27 of 30, 99.57% / 99.43% | 4.16%, 27 of 30, same |

The worst setup path is release 3.0's, `lr_valid` into an intake clock gate's enable; 3.1's clock tree is
32 ps deeper on average at SS, and the port's input delay counts from that mean arrival, which takes the
4.9 ps. Release 3.2's change (writes to `ID`, `OCCUPANCY` and `CONFIG` refused, `ID` 0x47524302) is ready
on RTL only: its RTL and bench patches are in `b12_eco1/` (`make b12-eco1-bench`, and `make
b12-eco1-bench-fault` with five planted cases), and its draft on 3.1's netlist, 14 spare cells in two
islands, 19 cells and 38 nets changed, is `b12_eco1/eco_draft.tsv`, proved equal to a synthesis of the
patched RTL (`make b12-eco1-draft-equiv`).

Open: the project's equivalence job of a netlist against the patched RTL itself ends undecided for the
draft and for 3.2's own synthesis (release 3.2 above for what sign-off proved); hold at FF (+2.1 ps) and
the worst setup (+11.5 ps) are thin; the known limits of releases 1.x and 3.0 stand. Release 3.2's bench
patch is now one of the locked limits.

## Release 3.0, derivative choshi_grc_b12

choshi_grc_b12 is a smaller part for a chip that needs less gather bandwidth: release 1.1's function and
port list at 1.1 GHz (909 ps) with 12 staging banks and 16 register files (12 staging, 4 list), 5 vectors
in flight, a drain of 32 cycles a vector (one beat every second cycle), vector IDs 0 to 4 only, and an
outline of its own. It is built beside releases 1.x and 2.x into `build/b12` from its own folder `b12/`
(its drain unit, constraints, settings and bench patch) over release 1.1's RTL; `rtl/`, `tb/`, `model/`,
`eco/` and `grade1200/` are unchanged. The floorplan stands the staging row in lane-group order (banks
0, 4, 8 / 1, 5, 9 / 2, 6, 10 / 3, 7, 11) with each group's `dr_data` pins above its banks, and the chip
must place the block with a VDD bump at (28, 24) um from its lower-left corner. `make b12` builds it with
its hand-off views in `build/b12/views` (the same set as release 1.0's, read back). Record:
[runs/b12.rst](runs/b12.rst).

Release 3.0 was signed off from one clean checkout of commit b9d6931, with the derivative's bench patch in
the locked limits. `make signoff-b12 SIGNOFF_FLAGS=--record` ran first and alone, and the same checkout
then ran the three earlier releases' sign-offs against their records:

| make target | configuration | verdict |
|---|---|---|
| `make signoff-b12 SIGNOFF_FLAGS=--record` | choshi_grc_b12 (release 3.0) | SIGNOFF PASS, 29 checks; record written, equal to the first full pass's |
| `make signoff` | choshi_grc (release 1.0) | SIGNOFF PASS, 29 checks, record compared |
| `make signoff-eco1` | choshi_grc_eco1 (release 1.1) | SIGNOFF PASS, 31 checks, record compared |
| `make signoff-1200` | choshi_grc_1200 (release 2.1) | SIGNOFF PASS, 30 checks, record compared |

The final DEFs: the derivative 9b6f9b93 (the first full pass's, as no RTL changed), release 1.0
211ef19e and release 2.1 688777a5, their release checksums. The project's own checks passed in each
run, and `signoff/pending` is empty. Figures that involve the register-file macros rest on their
typical-only timing view and are estimates.

| figure | choshi_grc_b12, release 3.0 |
|---|---|
| clock, period at SS | 1.1 GHz, 909 ps |
| setup at SS, func (sign-off / flow) | +16.4 ps / +19.9 ps |
| hold at FF, func (sign-off / flow) | +1.8 ps / +2.4 ps |
| setup at SS, hold at FF, shift | +6,051.7 ps, +1.8 ps |
| static IR drop, VDD / VSS | 1.61% (11.3 mV) / 2.39% (16.7 mV), bar 3% |
| power at TT on the workload (in the register files) | 115.2 mW (97.5 mW) |
| die, core | 181.062 x 122.580 um (22,194.6 um2), 176.742 x 118.260 um |
| placed cells without fill, taps and decaps; logic cells | 38,445; 31,045 |
| utilization after the scan swap / routed | 46.07% / 49.7% |
| global route over the adjusted capacity, group / lane pin order | 45 tracks on 43 edges / 879 on 796 |
| router violations, DRC violations | 0, 0 (deck on 50 of 247 windows) |
| SLVT share | 4.16% |
| line acceptance, line rate, write latency, drain, drain period | 100%, 72%, 5 cycles, 31 cycles, 32 cycles |
| mutants, coverage | 27 of 30 (20 of 20 in control logic); lines 99.57%, branches 99.43% |

Closed in release 3.0:

- The bench patch `b12/bench.patch` is in the locked limits, and sign-off's lock check passes.
- The drain enable is checked white-box: a checker bound to the drain unit requires that no new beat appears
  from the edge after the core-domain enable falls, under every run of the derivative's bench and under a
  drain-enable bench that clears the drain enable alone or with the port enables at every phase of the
  drain with `dr_ready` high, low, toggling and random, at 12 and 16 banks. Release 1.1's drain at 12 banks
  fails all three drain-disable checks (`make b12-bench-fault`).
- The conditions under which the two 12-bank mutant survivors differ from the design (a write to row 110 or
  above; an idle clear on a set element-valid bit) are checked in every bench run and never arose; each
  checker fails on a planted fault (`make b12-check-faults`).
- Synthesis's four out-of-range read warnings at 12 banks are explained with the refusal path of vector IDs
  5 to 7 (Specification, Vector IDs above the capacity; excerpt in `tools/logs/b12_synth.txt`), no RTL
  change was needed, and `make b12-xcheck-refused` runs the four-state check with lists for IDs 5 to 7.
- CI runs all of these in the derivative's lane (24 steps in 14 min on commit b9d6931).

Known limits:

- Three mutants survive, the release 1.x one in `grc_ahb_slave` and two special to 12 banks; for the two,
  the checks show only that their conditions did not arise in the bench runs, not proofs.
- The drain-enable bench keeps one vector complete at a time and has no error paths or resets in a round;
  the drain period does not time a vector that completes after the last beat of the one ahead.
- Hold is +1.8 ps at FF, thin; the port path `lr_valid` into the intake's gate enable is the worst setup
  path (+16.4 ps).
- The 1,200-cycle workload window reads 72% line rate against the long-run bound of 68.75% (Specification).
- The locked limits file's comment estimates 29,835 cells; synthesis gives 31,079. It is a comment, not a
  limit.
- The grade's 12-bank copy keeps release 1.1's drain-enable fault (its known limits say so).
- As in release 1.x: typical-only register-file timing (timing, power and drop are estimates), DRC deck on a
  sample of windows, LVS without device extraction.

## Release 2.1, register-file clock gating of the speed grade

Release 2.1 replaces release 2.0 in the grade's folder. Each of the 40 register-file ports of the 1.2 GHz
grade is clocked only in a cycle with its enable high, since the macro's Liberty charges 1.345 pJ on every
edge of its clock pins whatever the enables are. Function, registers, ports, pin positions and order,
outline, macro positions, clocks, port budgets, latency and drain are release 2.0's, and release 1.1's
bench judges it unchanged. Record: [runs/grade1200_power.rst](runs/grade1200_power.rst).

Changes, each with the report that called for it:

- RTL (`grade1200/rtl`): the macro wrapper `grc_regfile_128x64` gates `rclk` by `ren` and `wclk` by
  `wen` through the project's clock gate, with `scan_en` as test enable; the staging unit, list store and
  top carry `scan_en` to it. Every enable starts at a flip-flop (path classes `macro gate`, worst +50.7 ps
  after global route). Sign-off's release 2.0 power report: 132.6 of 158.0 mW in the macros.
- Tree stage (`flow/8_cts.tcl`): a macro pin behind its own gate keeps the gate, the gate's clock input
  takes the tap ahead of the launching flip-flops, and a buffer beside each pin drives it (the gate alone
  would break the 320 ps transition limit). One more buffer by the tap feeds both gates of a register file,
  after a first layout with a wire from the tap to each gate left the line port +0.7 ps at sign-off.
  Ungated pins keep release 1.0's structure.
- ECO rounds (`flow/eco_round.tcl`): setup is repaired to the settings' floor, 0 for release 1.x as before
  and +5 ps for the grade, which took `lr_valid` into the ready register from +2.0 to +4.1 ps at sign-off.
- Reset pins (`grade1200/constraints/func.sdc`): each pin is bounded by one period to its synchronizer's
  first stage with both clock latencies counted, as its budget implies; release 2.0's bound held the
  `rst_n` wire to about 63 ps and was its worst path (+7.8 ps). Release 1.x's constraints are unchanged,
  and its known limits say so.
- `make signoff-1200` builds release 1.0's final DEF first, which its frozen check compares with; from a
  clean checkout it had failed that check.
- Checks of the project's own: the gate-path check of every macro clock pin on the synthesized netlist in
  CI and on the final netlist in `make signoff-1200`, with five netlist cases, and the grade's clock bench,
  run by sign-off as an extra bench, with a planted fault that keeps one gate open.

All three releases were signed off from one clean checkout of commit 17d19eb, in turn: `make signoff-1200
SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS (29 checks, the frozen check with no change to release 1.0's
ports, pins, pin order and outline, and the power goal), `make signoff` rebuilt release 1.0 to its earlier
final DEF (md5 211ef19e) and ended in SIGNOFF PASS (29 checks), and `make signoff-eco1` ended in SIGNOFF PASS (31 checks, the record compared and the frozen check met). The
project's own checks passed on all three, and `signoff/pending` is empty.

| figure (sign-off of the clean checkouts) | release 1.0 and 1.1 | release 2.0 | release 2.1 |
|---|---|---|---|
| `clk` period at SS | 909 ps | 833 ps | 833 ps |
| setup at SS (func, shift) | +10.1 ps | +7.8 ps | +4.1 ps (`lr_valid` into `u_intake.ready_q`) |
| hold at FF (func, shift) | +1.9 ps | +1.8 ps | +2.1 ps |
| static IR drop, VDD / VSS | 2.09% / 2.28% | 2.28% / 2.49% | 1.70% / 1.53% |
| power at TT on the workload | 144.2 mW | 158.0 mW | 104.9 mW (goal at most 115 mW) |
| in the register files | 121.7 mW | 132.6 mW | 80.5 mW |
| in the clock network | | 5.9 mW | 5.4 mW |
| placed cells without fill, taps and decaps | 42,992 / 43,000 | 44,272 | 44,329 |
| hold buffers | 1,508 | 1,415 | 1,473 |
| utilization after the scan swap / routed | 45.8% / 49.4% | 46.4% / 49.9% | 46.6% / 49.9% |
| SLVT share | 3.16% | 4.94% | 3.79% |
| line rate, write latency, drain | 100%, 5 cycles, 16 cycles | 100%, 5 cycles, 16 cycles | 100%, 5 cycles, 16 cycles |

Known limits beyond release 2.0's: the power holds for the workload's port duties (57 to 66%), and a
workload that enables every port in every cycle draws release 2.0's macro power; setup +4.1 ps and hold
+2.1 ps are thin, and the line port's data paths sit within about 15 ps of their setup and hold bounds at
once; the clock bench runs with `scan_en` low, so the gates' test enable is not exercised in simulation;
the gate-path check compares enables as the same signal through buffers and inverter pairs only. The grade's 12-bank copy keeps release 1.1's drain-enable fault: below
16 banks a write that clears the drain enable where a group's first pass loads is followed by one more beat
(the derivative's `test=drain_disable`, run once outside make on such a copy, failed with 30 beats after
the clearing write). At 16 banks a group is read in one pass and the term never acts (not run on the 16-bank grade).

## Release 2.0, speed grade choshi_grc_1200

Release 2.0 is the 1.2 GHz speed grade of the block: `clk` at 833 ps at the slow corner, with release 1.1's
function, registers, ports, pin positions, pin order, outline and fabric clock, so that it drops into
release 1.x's slot. It is built beside release 1.x, never over it: `rtl/`, `tb/` and `model/` are
unchanged, and the grade takes release 1.1's RTL with its own versions of two units
(`grade1200/rtl/grc_intake.sv`, `grade1200/rtl/grc_drain.sv`), its own constraints per mode, settings and
build folder (`build/g1200`), and release 1.0's flow scripts through variables whose defaults are release
1.0's. The floorplan is release 1.0's fixed outline, rows, macro positions, bands and pin map. Release 1.1's
bench, model and bench patch judge it unchanged, and two benches of the grade's own check the drain port
and the line counter beyond them. Record: [runs/grade1200.rst](runs/grade1200.rst). Release 2.1 replaces it
in the grade's folder; release 2.0 is rebuilt from commit b8be58a, its last commit, whose grade is the
layout signed off at commit 2ec3992.

The two RTL changes, each from the path report of release 1.1's RTL at 833 ps:

- The intake opens each line-buffer entry's clock gate from a registered ready flag, the flush flag and the
  write pointer, no longer from `lr_valid`, whose 542 ps budget left the 22 gate enables 53.8 ps short
  after global route.
- The drain shows its pins through a multiplexer of the output register and the staging macros' held
  beat, selected by a flip-flop, so that `dr_ready` feeds flip-flop data inputs only, no clock gate, macro
  read enable or wide select.

All three releases were signed off from one clean checkout of commit 2ec3992, in turn: `make signoff`
rebuilt release 1.0 to its earlier final DEF (md5 211ef19e) and ended in SIGNOFF PASS (29 checks),
`make signoff-eco1` ended in SIGNOFF PASS (31 checks), and `make signoff-1200 SIGNOFF_FLAGS=--record`
ended in SIGNOFF PASS (29 checks, among them the frozen check with no change to the ports, pins, pin order
and outline of release 1.0). The project's own checks passed on all three, and `signoff/pending` is empty.

| figure (sign-off of the clean checkout) | release 1.0 and 1.1 | release 2.0 |
|---|---|---|
| `clk` period at SS | 909 ps | 833 ps |
| setup at SS (func, shift) | +10.1 ps | +7.8 ps (`rst_n` into its synchronizer) |
| hold at FF (func, shift) | +1.9 ps | +1.8 ps |
| static IR drop, VDD / VSS | 2.09% / 2.28% | 2.28% / 2.49% |
| power at TT on the workload (in the macros) | 144.2 mW (121.7 mW) | 158.0 mW (132.6 mW) |
| placed cells without fill, taps and decaps | 42,992 / 43,000 | 44,272 |
| utilization after the scan swap / routed | 45.8% / 49.4% | 46.4% / 49.9% |
| SLVT share | 3.16% | 4.94% |
| line rate, write latency, drain | 100%, 5 cycles, 16 cycles | 100%, 5 cycles, 16 cycles |

The figures of release 2.0 that involve the register-file macros rest on their typical-only timing view
and are estimates, as in release 1.x. Known limits beyond release 1.x's: the worst setup path is the
reset pin's bound into its synchronizer at +7.8 ps and the worst hold +1.8 ps, both thin; the line
buffer's entries take the port in every ready cycle, which costs power; at the edge at which a core reset
takes effect the grade's drain pins may change, since they then show the macros' last read data (stated in
the Interface Specification); the first beat of a vector comes one cycle earlier than in release 1.x; the 12-bank copy of the grade's drain was run with two bench runs only.

## Release 1.1

Release 1.1 refuses a register access to an offset that holds no register (0x2C to 0xFC of each 256-byte
repeat) with the two-cycle ERROR response, where release 1.0 read 0 and ignored the write. It is a
functional ECO on release 1.0's routed database: the RTL and bench changes are patches in `eco/` that make
applies to a copy, and `flow/eco1_patch.tcl` adds eight cells into the fill beside the register slave and
reroutes only the 21 nets whose pins changed. No cell moved, and the pins, outline and clock tree are
release 1.0's. Release 1.0's RTL, bench and layout scripts are unchanged, and `make signoff` still builds
and signs off release 1.0. Record: [runs/eco1.rst](runs/eco1.rst).

Both releases were signed off from one clean checkout of commit d098989: `make signoff` rebuilt release
1.0 to its earlier final DEF and ended in SIGNOFF PASS (29 checks), and `make signoff-eco1
SIGNOFF_FLAGS=--record` ended in SIGNOFF PASS (30 checks, among them the frozen check with 8 cells added,
none moved and 21 nets rerouted). The project's own checks passed on both, `signoff/pending` is empty, and
the timing, drop and power figures of release 1.1 equal release 1.0's in the table above. The integration
notes say what release 1.1 changes at the block's edge.

## Release 1.0

Release 1.0 is the first hand-off of the block to chip integration. It contains the RTL and its
testbench, the constraints for the functional and shift modes, the synthesis, scan, floorplan, power grid,
placement, clock tree, routing and ECO scripts, the technology derivation script, the sign-off
configuration and the documents. The hand-off views are built from it and are not committed. The layout
was signed off at commit 3317b98 and again at the release 1.0 commit 6ee2cac, which differs
from 3317b98 only in documents, run records and the fault cases of the views check.

Known limits:

- The register-file macros have a typical-only timing view and an empty layout, so timing through them,
  their power and the static drop are estimates.
- The drop was computed with the macros' Liberty power (6.1 mW each) and with bumps at the origin stated in
  the integration notes; a chip whose bumps differ must check the grid again.
- One mutant in `grc_ahb_slave` survives; it changes `ahb_hrdata` only outside a completed read, where the
  interface leaves it undefined.
- The pipeline protocol model leaves out the core reset (see the choshi_grc Protocol Models).
- The hold slack at FF is +1.9 ps. The flow keeps a margin of 2 ps in its ECO rounds over an extraction
  that matches sign-off's within 0.3 ps.

## Hand-off views

`make views` writes them into `build/views/` from the final layout and reads them back in fresh sessions;
`make signoff` builds them too. [doc/integration.rst](doc/integration.rst) describes each view.

| view | file |
|---|---|
| GDS, nothing above M7 | `choshi_grc.gds` |
| abstract | `choshi_grc.lef` |
| timing models, slow and fast | `choshi_grc_slow.lib`, `choshi_grc_fast.lib` |
| netlist without physical cells | `choshi_grc.v` |
| parasitics, both RC corners | `choshi_grc_slow.spef`, `choshi_grc_fast.spef` |
| constraints per mode, self-contained | `choshi_grc.func.sdc`, `choshi_grc.shift.sdc` |
| read-back figures | `readback.txt` |

The technology derivation script is `flow/derive_tech.py`; the seven-layer technology LEF it writes is in
`build/tech/`.

## Using it

The project needs the machine's `signoff` command (the sign-off), the ASAP7 platform of the installed
flow scripts (`$FLOW_HOME/platforms/asap7`), Verilator, OpenROAD, KLayout, Python 3, and the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says
which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command, in five lanes side by side: sign-off's lock, design, bench and mutant checks, the same first three on release 1.1's patched copy; synthesis, the flow through global placement with its checks, equivalence of the placed netlist to the RTL, sign-off's early check, the floorplan and scan check and the checks' fault cases; for the grade, sign-off's lock, design and bench checks, its three benches and their faults, the gate-path check on its synthesized netlist with its netlist cases, and its flow through global placement with its floorplan check; for the 12-bank derivative, sign-off's lock, design, bench and mutant checks on its patched copy, its planted drain fault, and its flow through global placement with the floorplan check and sign-off's early check; and in a fifth lane release 3.1's lock, design, bench and mutant checks, its flow through placement with the floorplan check and its spare faults, release 3.2's patched bench with its planted cases, and the ECO stage's checks on its planted change tables, run on 3.1's placed database (on the final database only in the release run) |
| `make bench`, `make bench-12` | the testbench with the simulator, at 16 banks and on a 12-bank copy |
| `make model` | the two protocol models (needs the rumur package) |
| `make place`, `make eco`, `make views` | the layout through placement, through routing and the ECO rounds, and the hand-off views with their read-back |
| `make hold-buffers`, `make correlate` | the hold buffers of the final layout by class, and the flow's hold slack beside a sign-off run's |
| `make signoff` | every level from a clean checkout to GDS, the views, the project's own checks, then the whole sign-off (`SIGNOFF_FLAGS=--record` records its figures) |
| `make eco1`, `make eco1-views` | release 1.1: the patches applied to a copy of the RTL, model and bench, the ECO on release 1.0's final database, its timing round, report, changed paths and GDS, and its views with their read-back |
| `make signoff-eco1` | release 1.1's own checks on the ECO's layout and patched RTL, then its whole sign-off (`signoff/choshi_grc_eco1.toml`) |
| `make grade-1200` | the grade (release 2.1): its RTL copy, synthesis and layout into `build/g1200`, and its views with their read-back |
| `make g1200-check-floorplan`, `make g1200-classes`, `make g1200-band` | the grade's floorplan check on its own netlist, its setup slack by path class at each stage, and the drain band's placed density |
| `make g1200-benches`, `make g1200-bench-faults` | the grade's drain-port, counter and register-file clock benches with the simulator, and the planted faults that each must fail on |
| `make g1200-gate-check`, `make g1200-gate-check-faults` | the gate-path check of every register-file clock pin on the grade's synthesized netlist (`GATE_NETLIST` names another), and its netlist cases |
| `make g1200-hold-buffers` | the hold buffers of the grade's final layout by class |
| `make signoff-1200` | the grade's layout and views and release 1.0's final DEF, the grade's own checks (floorplan, gate-path check on the final netlist, GDS layers, SLVT share, scan shift, four-state check on the grade's RTL, views with read-back and their fault cases, the benches' faults), then its whole sign-off (`signoff/choshi_grc_1200.toml`) |

| `make b12`, `make b12-place`, `make b12-check-floorplan` | the 12-bank derivative: its copy, synthesis and layout into `build/b12` with its views and read-back; the layout through placement; its floorplan check |
| `make b12-lane-order`, `make b12-grid`, `make b12-classes` | the derivative's global route with the `dr_data` pins in lane order, the static drop of both rails solved on its trial layout, and its setup slack by path class at each stage |
| `make b12-bench`, `make b12-bench-16`, `make b12-bench-fault` | the derivative's patched bench at 12 banks under the white-box checkers of `tests/b12`, release 1.1's RTL under release 1.1's bench and the patched bench with the logs compared (and the patched bench under the checkers), and release 1.1's drain in the derivative, which the drain-disable run, the checker and the drain-enable bench must each fail on |
| `make b12-drain-enable`, `make b12-check-faults`, `make b12-xcheck-refused` | the drain-enable bench at 12 and 16 banks; the checkers' planted faults (refusal of vector IDs 5 to 7 removed, clear address left on group 1 after reset, and the four-state run on the first); the four-state check with lists for vector IDs 5 to 7 |
| `make b12-early`, `make signoff-b12-function`, `make signoff-b12` | sign-off's early check on the derivative's global placement; its lock, design, bench and mutant checks; the derivative's layout, views, release 1.0's final DEF, the project's checks and its whole sign-off (`signoff/choshi_grc_b12.toml`) |

| `make b12-eco1-layout`, `make b12-eco1-views`, `make b12-eco1-list` | release 3.2: release 3.1's final database, the ECO stage's check, apply, held-net route, splice, extraction and timing into `build/b12_eco1`; its views with their read-back; its spare cells marked used or free |
| `make b12-eco1-masks`, `make b12-eco1-masks-fault`, `make b12-eco1-picture` | the GDS layers that differ between releases 3.1 and 3.2, with the planted M7 shape that must be listed; the pictures of the used spare cells and changed nets |
| `make b12-eco1-apply-faults`, `make b12-eco1-check-table-faults`, `make b12-eco1-equiv-faults` | the planted change tables that the ECO stage's checks, the floorplan check and the draft's equivalence must each fail on |
| `make signoff-b12-eco1` | release 3.2's layout, views and project checks, then its whole sign-off (`signoff/choshi_grc_b12_eco1.toml`) |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification and the plan, with the floorplan and
  clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [doc/verification.rst](doc/verification.rst): the testbench, its results and the checks beyond sign-off
- [runs/README.rst](runs/README.rst): the table of runs and their records
