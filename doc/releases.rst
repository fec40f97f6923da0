====================
choshi_grc Releases
====================

choshi_grc is released as three parts built from one repository. The block
itself (releases 1.0, 1.1 and 1.2) runs at 1.1 GHz with 16 staging banks.
The speed grade ``choshi_grc_1200`` (releases 2.0, 2.1 and 2.2) runs at
1.2 GHz in the same outline and pin map. The derivative ``choshi_grc_b12``
(releases 3.0 to 3.4) has 12 staging banks and an outline of its own. Every
part is built beside the others into a build folder of its own. Releases
1.2, 2.2 and 3.4 are the current ones, and the sources of the earlier
releases are those of their sign-off commits.

Every release was signed off from a clean checkout of the commit named in
its section, and its figures come from that sign-off run unless another run
is named beside them. Figures that involve the register-file macros rest on
their typical-only timing view and are estimates.

Release 1.0
===========

Release 1.0 is the first hand-off of the block to chip integration. It
contains the RTL and its testbench, the constraints for the functional and
shift modes, the synthesis, scan, floorplan, power grid, placement, clock
tree, routing and ECO scripts, the technology derivation script, the
sign-off configuration and the documents. The hand-off views are built from
it and are not committed.

The RTL is frozen at commit c4d7768. The closure after the power grid
(``runs/closure.rst``) made the flow time its ECO rounds on sign-off's
extraction, which it now follows within 0.3 ps on hold. It kept every port
buffer, reordered the scan chains by clock-tree leaf and halved the hold
buffers. The outline that 46% utilization gives from the frozen netlist is a
die of 197.208 x 133.380 um (26,304 um2), a goal of the specification's
limits.

Sign-off
--------

A whole sign-off of commit 3317b98 from a clean checkout ended in SIGNOFF
PASS, and the project's own checks passed on the same build. The release 1.0
commit 6ee2cac, which differs from 3317b98 only in documents, run records
and the fault cases of the views check, passed the same way from a clean
checkout (29 checks, with the record of the figures) on the same layout. It
passed again under sign-off's release bars. The record is
``runs/signoff_release.rst``, and the figures are those of the README's
Targets and results table.

CI runs release 1.0 in two lanes. The first runs sign-off's lock, design,
bench and mutant checks. The second runs synthesis, the flow through global
placement with its checks, equivalence of the placed netlist to the RTL,
sign-off's early check, the floorplan and scan check and the checks' fault
cases.

Known limits
------------

- The register-file macros have a typical-only timing view and an empty
  layout, so timing through them, their power and the static drop are
  estimates.
- The drop was computed with the macros' Liberty power (6.1 mW each) and
  with bumps at the origin stated in the integration notes. A chip whose
  bumps differ must check the grid again.
- One mutant in ``grc_ahb_slave`` survives. It changes ``ahb_hrdata`` only
  outside a completed read, where the interface leaves it undefined.
- The pipeline protocol model leaves out the core reset (choshi_grc Protocol Models).
- The hold slack at FF is +1.9 ps. The flow keeps a margin of 2 ps in its
  ECO rounds over an extraction that matches sign-off's within 0.3 ps.

Release 1.1
===========

Release 1.1 refuses a register access to an offset that holds no register
(0x2C to 0xFC of each 256-byte repeat) with the two-cycle ERROR response,
where release 1.0 read 0 and ignored the write. It is a functional ECO on
release 1.0's routed database. The RTL and bench changes are patches in
``eco/`` that make applies to a copy, and ``flow/eco1_patch.tcl`` adds eight
cells into the fill beside the register slave and reroutes only the 21 nets
whose pins changed. No cell moved, and the pins, outline and clock tree are
release 1.0's. The ECO stage and the commands below run at commit d098989.
From release 1.2 on, ``make eco1`` lays the patched copy out anew. The
integration notes say what release 1.1 changes at the block's edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make eco1``, ``make eco1-views``
     - the patches applied to a copy of the RTL, model and bench, the ECO on
       release 1.0's final database, its timing round, report, changed paths
       and GDS, and its views with their read-back
   * - ``make signoff-eco1``
     - release 1.1's own checks on the ECO's layout and patched RTL, then
       its whole sign-off (``signoff/choshi_grc_eco1.toml``)

Sign-off
--------

Both releases were signed off from one clean checkout of commit d098989.
``make signoff`` rebuilt release 1.0 to its earlier final DEF and ended in
SIGNOFF PASS (29 checks), and ``make signoff-eco1 SIGNOFF_FLAGS=--record``
ended in SIGNOFF PASS (30 checks, among them the frozen check with 8 cells
added, none moved and 21 nets rerouted). The project's own checks passed on
both, and ``signoff/pending`` is empty. The timing, drop and power figures of
release 1.1 equal release 1.0's, so the tables of releases 2.0 and 2.1 give
both in one column. The record is ``runs/eco1.rst``.

CI runs sign-off's lock, design and bench checks on release 1.1's patched
copy in the first lane.

Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade ``choshi_grc_1200``: ``clk`` at
833 ps at the slow corner, with release 1.1's function, registers, ports,
pin positions, pin order, outline and fabric clock, so that it drops into
release 1.x's slot. It is built beside release 1.x, never over it. ``rtl/``,
``tb/`` and ``model/`` are unchanged, and the grade takes release 1.1's RTL
with its own versions of two units (``grade1200/rtl/grc_intake.sv``,
``grade1200/rtl/grc_drain.sv``), its own constraints per mode, settings and
build folder (``build/g1200``), and release 1.0's flow scripts through
variables whose defaults are release 1.0's. The floorplan is release 1.0's
fixed outline, rows, macro positions, bands and pin map. Release 1.1's
bench, model and bench patch judge it unchanged, and two benches of the
grade's own check the drain port and the line counter beyond them.

Release 2.1 replaces it in the grade's folder. Release 2.0 is rebuilt from
commit b8be58a, its last commit, whose grade is the layout signed off at
commit 2ec3992.

The two RTL changes each come from the path report of release 1.1's RTL at
833 ps:

- The intake opens each line-buffer entry's clock gate from a registered
  ready flag, the flush flag and the write pointer, no longer from
  ``lr_valid``, whose 542 ps budget left the 22 gate enables 53.8 ps short
  after global route.
- The drain shows its pins through a multiplexer of the output register and
  the staging macros' held beat, selected by a flip-flop, so that
  ``dr_ready`` feeds flip-flop data inputs only, and no clock gate, macro
  read enable or wide select.

Sign-off
--------

All three releases were signed off in turn from one clean checkout of
commit 2ec3992. ``make signoff`` rebuilt release 1.0 to its earlier final DEF
(md5 211ef19e) and ended in SIGNOFF PASS (29 checks). ``make signoff-eco1``
ended in SIGNOFF PASS (31 checks). ``make signoff-1200
SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS (29 checks, among them the
frozen check with no change to the ports, pins, pin order and outline of
release 1.0). The project's own checks passed on all three, and
``signoff/pending`` is empty. The record is ``runs/grade1200.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off of the clean checkout)
     - Release 1.0 and 1.1
     - Release 2.0
   * - ``clk`` period at SS
     - 909 ps
     - 833 ps
   * - setup at SS (func, shift)
     - +10.1 ps
     - +7.8 ps (``rst_n`` into its synchronizer)
   * - hold at FF (func, shift)
     - +1.9 ps
     - +1.8 ps
   * - static IR drop, VDD / VSS
     - 2.09% / 2.28%
     - 2.28% / 2.49%
   * - power at TT on the workload (in the macros)
     - 144.2 mW (121.7 mW)
     - 158.0 mW (132.6 mW)
   * - placed cells without fill, taps and decaps
     - 42,992 / 43,000
     - 44,272
   * - utilization after the scan swap / routed
     - 45.8% / 49.4%
     - 46.4% / 49.9%
   * - SLVT share
     - 3.16%
     - 4.94%
   * - line rate, write latency, drain
     - 100%, 5 cycles, 16 cycles
     - 100%, 5 cycles, 16 cycles

Known limits
------------

These are in addition to release 1.x's.

- The worst setup path is the reset pin's bound into its synchronizer at
  +7.8 ps, and the worst hold is +1.8 ps. Both are thin.
- The line buffer's entries take the port in every ready cycle, which costs
  power.
- At the edge at which a core reset takes effect the grade's drain pins may
  change, since they then show the macros' last read data (Interface
  Specification).
- The first beat of a vector comes one cycle earlier than in release 1.x.
- The 12-bank copy of the grade's drain was run with two bench runs only.

Release 2.1
===========

Release 2.1 replaces release 2.0 in the grade's folder. Each of the 40
register-file ports of the 1.2 GHz grade is clocked only in a cycle with its
enable high, because the macro's Liberty charges 1.345 pJ on every edge of
its clock pins whatever the enables are. Function, registers, ports, pin
positions and order, outline, macro positions, clocks, port budgets, latency
and drain are release 2.0's, and release 1.1's bench judges it unchanged.

Each change came with the report that called for it:

- RTL (``grade1200/rtl``). The macro wrapper ``grc_regfile_128x64`` gates
  ``rclk`` by ``ren`` and ``wclk`` by ``wen`` through the project's clock
  gate, with ``scan_en`` as test enable, and the staging unit, list store and
  top carry ``scan_en`` to it. Every enable starts at a flip-flop (path class
  ``macro gate``, worst +50.7 ps after global route). Sign-off's release 2.0
  power report had 132.6 of 158.0 mW in the macros.
- Tree stage (``flow/8_cts.tcl``). A macro pin behind its own gate keeps the
  gate, the gate's clock input takes the tap ahead of the launching
  flip-flops, and a buffer beside each pin drives it, because the gate alone
  would break the 320 ps transition limit. One more buffer by the tap feeds
  both gates of a register file. It was added after a first layout with a
  wire from the tap to each gate left the line port at +0.7 ps at sign-off.
  Ungated pins keep release 1.0's structure.
- ECO rounds (``flow/eco_round.tcl``). Setup is repaired to the settings'
  floor, 0 for release 1.x as before and +5 ps for the grade, which took
  ``lr_valid`` into the ready register from +2.0 to +4.1 ps at sign-off.
- Reset pins (``grade1200/constraints/func.sdc``). Each pin is bounded by one
  period to its synchronizer's first stage with both clock latencies
  counted, as its budget implies. Release 2.0's bound held the ``rst_n`` wire
  to about 63 ps and was its worst path (+7.8 ps). Release 1.x's constraints
  are unchanged, and its known limits say so.
- ``make signoff-1200`` builds release 1.0's final DEF first, which its
  frozen check compares with. From a clean checkout it had failed that
  check.
- Checks of the project's own. The gate-path check of every macro clock pin
  runs on the synthesized netlist in CI and on the final netlist in ``make
  signoff-1200``, with five netlist cases. The grade's clock bench is run by
  sign-off as an extra bench, with a planted fault that keeps one gate open.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make grade-1200``
     - the grade: its RTL copy, synthesis and layout into ``build/g1200``,
       and its views with their read-back
   * - ``make g1200-check-floorplan``, ``make g1200-classes``,
       ``make g1200-band``
     - the grade's floorplan check on its own netlist, its setup slack by
       path class at each stage, and the drain band's placed density
   * - ``make g1200-benches``, ``make g1200-bench-faults``
     - the grade's drain-port, counter and register-file clock benches with
       the simulator, and the planted faults that each must fail on
   * - ``make g1200-gate-check``, ``make g1200-gate-check-faults``
     - the gate-path check of every register-file clock pin on the grade's
       synthesized netlist (``GATE_NETLIST`` names another), and its netlist
       cases
   * - ``make g1200-hold-buffers``
     - the hold buffers of the grade's final layout by class
   * - ``make signoff-1200``
     - the grade's layout and views and release 1.0's final DEF, the grade's
       own checks (floorplan, gate-path check on the final netlist, GDS
       layers, SLVT share, scan shift, four-state check on the grade's RTL,
       views with read-back and their fault cases, the benches' faults), then
       its whole sign-off (``signoff/choshi_grc_1200.toml``)

Sign-off
--------

All three releases were signed off in turn from one clean checkout of
commit 17d19eb. ``make signoff-1200 SIGNOFF_FLAGS=--record`` ended in
SIGNOFF PASS (29 checks, the frozen check with no change to release 1.0's
ports, pins, pin order and outline, and the power goal). ``make signoff``
rebuilt release 1.0 to its earlier final DEF (md5 211ef19e) and ended in
SIGNOFF PASS (29 checks). ``make signoff-eco1`` ended in SIGNOFF PASS (31
checks, the record compared and the frozen check met). The project's own
checks passed on all three, and ``signoff/pending`` is empty. The record is
``runs/grade1200_power.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off of the clean checkouts)
     - Release 1.0 and 1.1
     - Release 2.0
     - Release 2.1
   * - ``clk`` period at SS
     - 909 ps
     - 833 ps
     - 833 ps
   * - setup at SS (func, shift)
     - +10.1 ps
     - +7.8 ps
     - +4.1 ps (``lr_valid`` into ``u_intake.ready_q``)
   * - hold at FF (func, shift)
     - +1.9 ps
     - +1.8 ps
     - +2.1 ps
   * - static IR drop, VDD / VSS
     - 2.09% / 2.28%
     - 2.28% / 2.49%
     - 1.70% / 1.53%
   * - power at TT on the workload
     - 144.2 mW
     - 158.0 mW
     - 104.9 mW (goal at most 115 mW)
   * - in the register files
     - 121.7 mW
     - 132.6 mW
     - 80.5 mW
   * - in the clock network
     -
     - 5.9 mW
     - 5.4 mW
   * - placed cells without fill, taps and decaps
     - 42,992 / 43,000
     - 44,272
     - 44,329
   * - hold buffers
     - 1,508
     - 1,415
     - 1,473
   * - utilization after the scan swap / routed
     - 45.8% / 49.4%
     - 46.4% / 49.9%
     - 46.6% / 49.9%
   * - SLVT share
     - 3.16%
     - 4.94%
     - 3.79%
   * - line rate, write latency, drain
     - 100%, 5 cycles, 16 cycles
     - 100%, 5 cycles, 16 cycles
     - 100%, 5 cycles, 16 cycles

CI runs the grade in a lane of its own: sign-off's lock, design and bench
checks, its three benches and their faults, the gate-path check on its
synthesized netlist with its netlist cases, and its flow through global
placement with its floorplan check.

Known limits
------------

These are in addition to release 2.0's.

- The power holds for the workload's port duties (57 to 66%). A workload
  that enables every port in every cycle draws release 2.0's macro power.
- Setup +4.1 ps and hold +2.1 ps are thin, and the line port's data paths
  sit within about 15 ps of their setup and hold bounds at once.
- The clock bench runs with ``scan_en`` low, so the gates' test enable is
  not exercised in simulation.
- The gate-path check compares enables as the same signal through buffers
  and inverter pairs only.
- The grade's 12-bank copy keeps release 1.1's drain-enable fault. Below 16
  banks a write that clears the drain enable where a group's first pass
  loads is followed by one more beat. The derivative's
  ``test=drain_disable``, run once outside make on such a copy, failed with
  30 beats after the clearing write. At 16 banks a group is read in one pass
  and the term never acts (not run on the 16-bank grade).

Release 3.0
===========

Release 3.0 is the derivative ``choshi_grc_b12``, a smaller part for a chip
that needs less gather bandwidth. It has release 1.1's function and port
list at 1.1 GHz (909 ps) with 12 staging banks and 16 register files (12
staging, 4 list), 5 vectors in flight, a drain of 32 cycles a vector (one
beat every second cycle), vector IDs 0 to 4 only, and an outline of its own.
It is built beside releases 1.x and 2.x into ``build/b12`` from its own
folder ``b12/`` (its drain unit, constraints, settings and bench patch) over
release 1.1's RTL. ``rtl/``, ``tb/``, ``model/``, ``eco/`` and
``grade1200/`` are unchanged.

The floorplan stands the staging row in lane-group order (banks 0, 4, 8 /
1, 5, 9 / 2, 6, 10 / 3, 7, 11) with each group's ``dr_data`` pins above its
banks. The chip must place the block with a VDD bump at (28, 24) um from its
lower-left corner. ``make b12`` builds it with its hand-off views in
``build/b12/views``, the same set as release 1.0's, read back.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make b12``, ``make b12-place``, ``make b12-check-floorplan``
     - the derivative's copy, synthesis and layout into ``build/b12`` with
       its views and read-back, the layout through placement, and its
       floorplan check
   * - ``make b12-lane-order``, ``make b12-grid``, ``make b12-classes``
     - the derivative's global route with the ``dr_data`` pins in lane
       order, the static drop of both rails solved on its trial layout, and
       its setup slack by path class at each stage
   * - ``make b12-bench``, ``make b12-bench-16``, ``make b12-bench-fault``
     - the derivative's patched bench at 12 banks under the white-box
       checkers of ``tests/b12``. Release 1.1's RTL under release 1.1's
       bench and the patched bench with the logs compared (and the patched
       bench under the checkers). Release 1.1's drain in the derivative,
       which the drain-disable run, the checker and the drain-enable bench
       must each fail on
   * - ``make b12-drain-enable``, ``make b12-check-faults``,
       ``make b12-xcheck-refused``
     - the drain-enable bench at 12 and 16 banks. The checkers' planted
       faults (refusal of vector IDs 5 to 7 removed, clear address left on
       group 1 after reset, and the four-state run on the first). The
       four-state check with lists for vector IDs 5 to 7
   * - ``make b12-early``, ``make signoff-b12-function``,
       ``make signoff-b12``
     - sign-off's early check on the derivative's global placement, its
       lock, design, bench and mutant checks, and the derivative's layout,
       views, release 1.0's final DEF, the project's checks and its whole
       sign-off (``signoff/choshi_grc_b12.toml``)

Sign-off
--------

Release 3.0 was signed off from one clean checkout of commit b9d6931, with
the derivative's bench patch in the locked limits. ``make signoff-b12
SIGNOFF_FLAGS=--record`` ran first and alone, and the same checkout then ran
the three earlier releases' sign-offs against their records. The record is
``runs/b12.rst``.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Make target
     - Configuration
     - Verdict
   * - ``make signoff-b12 SIGNOFF_FLAGS=--record``
     - choshi_grc_b12 (release 3.0)
     - SIGNOFF PASS, 29 checks, record written, equal to the first full
       pass's
   * - ``make signoff``
     - choshi_grc (release 1.0)
     - SIGNOFF PASS, 29 checks, record compared
   * - ``make signoff-eco1``
     - choshi_grc_eco1 (release 1.1)
     - SIGNOFF PASS, 31 checks, record compared
   * - ``make signoff-1200``
     - choshi_grc_1200 (release 2.1)
     - SIGNOFF PASS, 30 checks, record compared

The final DEFs are the derivative's 9b6f9b93 (the first full pass's, as no
RTL changed), release 1.0's 211ef19e and release 2.1's 688777a5, their
release checksums. The project's own checks passed in each run, and
``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - choshi_grc_b12, release 3.0
   * - clock, period at SS
     - 1.1 GHz, 909 ps
   * - setup at SS, func (sign-off / flow)
     - +16.4 ps / +19.9 ps
   * - hold at FF, func (sign-off / flow)
     - +1.8 ps / +2.4 ps
   * - setup at SS, hold at FF, shift
     - +6,051.7 ps, +1.8 ps
   * - static IR drop, VDD / VSS
     - 1.61% (11.3 mV) / 2.39% (16.7 mV), bar 3%
   * - power at TT on the workload (in the register files)
     - 115.2 mW (97.5 mW)
   * - die, core
     - 181.062 x 122.580 um (22,194.6 um2), 176.742 x 118.260 um
   * - placed cells without fill, taps and decaps, logic cells
     - 38,445, 31,045
   * - utilization after the scan swap / routed
     - 46.07% / 49.7%
   * - global route over the adjusted capacity, group / lane pin order
     - 45 tracks on 43 edges / 879 on 796
   * - router violations, DRC violations
     - 0, 0 (deck on 50 of 247 windows)
   * - SLVT share
     - 4.16%
   * - line acceptance, line rate, write latency, drain, drain period
     - 100%, 72%, 5 cycles, 31 cycles, 32 cycles
   * - mutants, coverage
     - 27 of 30 (20 of 20 in control logic), lines 99.57%, branches 99.43%

Closed in release 3.0:

- The bench patch ``b12/bench.patch`` is in the locked limits, and
  sign-off's lock check passes.
- The drain enable is checked white-box. A checker bound to the drain unit
  requires that no new beat appears from the edge after the core-domain
  enable falls. It runs under every run of the derivative's bench and under
  a drain-enable bench that clears the drain enable alone or with the port
  enables at every phase of the drain with ``dr_ready`` high, low, toggling
  and random, at 12 and 16 banks. Release 1.1's drain at 12 banks fails all
  three drain-disable checks (``make b12-bench-fault``).
- The conditions under which the two 12-bank mutant survivors differ from
  the design (a write to row 110 or above, and an idle clear on a set
  element-valid bit) are checked in every bench run and never arose. Each
  checker fails on a planted fault (``make b12-check-faults``).
- Synthesis's four out-of-range read warnings at 12 banks are explained with
  the refusal path of vector IDs 5 to 7 (Specification, Vector IDs above the
  capacity), and ``tools/logs/b12_synth.txt`` keeps the lines. No RTL change
  was needed, and ``make b12-xcheck-refused`` runs the four-state check with
  lists for IDs 5 to 7.
- CI runs all of these in the derivative's lane (24 steps in 14 min on
  commit b9d6931). The lane runs sign-off's lock, design, bench and mutant
  checks on the derivative's patched copy, its planted drain fault, and its
  flow through global placement with the floorplan check and sign-off's
  early check.

Known limits
------------

- Three mutants survive, the release 1.x one in ``grc_ahb_slave`` and two
  special to 12 banks. For the two, the checks show only that their
  conditions did not arise in the bench runs, and they are not proofs.
- The drain-enable bench keeps one vector complete at a time and has no
  error paths or resets in a round. The drain period does not time a vector
  that completes after the last beat of the one ahead.
- Hold is +1.8 ps at FF, which is thin. The port path ``lr_valid`` into the
  intake's gate enable is the worst setup path (+16.4 ps).
- The 1,200-cycle workload window reads 72% line rate against the long-run
  bound of 68.75% (Specification).
- The locked limits file's comment estimates 29,835 cells, and synthesis
  gives 31,079. It is a comment, not a limit.
- The grade's 12-bank copy keeps release 1.1's drain-enable fault (Release
  2.1, Known limits).
- As in release 1.x, the register-file timing is typical-only (timing, power
  and drop are estimates), the DRC deck runs on a sample of windows, and LVS
  runs without device extraction.

Release 3.1
===========

Release 3.1 (``choshi_grc_b12_spares``) is release 3.0 with a base for
changes in metal alone. It has 43 islands of spare cells on a grid derived
from the derivative's rows and staging row. Each island holds 15 spare cells
of the regular threshold, among them one flip-flop, and two tie-low cells
that hold every input low. ``ID[7:0]``, the revision (0x01), is taken from a
tie-high and a tie-low cell per bit. Ports, pins, pin order, outline, bumps
and grid are release 3.0's, and so is the function.

It is built beside the derivative into ``build/b12_spares`` from
``b12_spares/``. ``rtl/``, ``tb/``, ``model/``, ``eco/``, ``grade1200/`` and
``b12/`` are unchanged, and releases 3.0, 1.0 and 2.1 rebuild to their final
DEFs (9b6f9b93, 211ef19e, 688777a5).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make b12-spares``
     - release 3.1 with its views
   * - ``make b12-spares-list``
     - every spare and revision cell with its place and nets
   * - ``make signoff-b12-spares``
     - the project's checks and release 3.1's sign-off

Sign-off
--------

Release 3.1 was signed off from one clean checkout of commit cd7e8e2.
``make signoff-b12-spares SIGNOFF_FLAGS=--record``, first and alone, rebuilt
release 3.0 to its final DEF (9b6f9b93) for the frozen check and ran the
project's checks, which all passed. It ended in SIGNOFF PASS (29 checks, not
applicable: antenna, rebuilt, levels, faults, record), with 3.1's 19 figures
written to ``runs/signoff.csv``, and ``signoff/pending`` is empty. The record
is ``runs/b12_spares.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Figure (sign-off of release 3.1)
     - Release 3.1
     - Release 3.0
   * - setup, func, at SS / TT / FF
     - +11.5 / +87.0 / +130.2 ps
     - +16.4 ps at SS
   * - hold, func, at FF / TT / SS
     - +2.1 / +3.0 / +5.9 ps
     - +1.8 ps at FF
   * - setup / hold, shift
     - +5,908.6 ps at SS / +2.1 ps at FF
     - +6,051.7 / +1.8 ps
   * - static IR drop, VDD / VSS
     - 1.61% (11.3 mV) / 2.48% (17.4 mV)
     - 1.61% / 2.39%
   * - power at TT on the workload (register files, clock, leakage)
     - 115.0 mW (97.5, 4.1, 2.1)
     - 115.2 mW
   * - placed cells without fill, taps and decaps
     - 38,152 (37,405 functional, 731 spare cells and ties, 16 revision
       cells)
     - 38,445
   * - utilization after the scan swap / with the islands / routed
     - 45.92% / 46.30% / 50.0%
     - 46.07% / - / 49.7%
   * - islands, farthest row site from an island centre
     - 43 (two in the staging row's strip), 14.97 um
     - -
   * - SLVT share, mutants, coverage (lines, branches)
     - 3.15%, 27 of 30, 99.57% / 99.43%
     - 4.16%, 27 of 30, same

The worst setup path is release 3.0's, ``lr_valid`` into an intake clock
gate's enable. 3.1's clock tree is 32 ps deeper on average at SS, and the
port's input delay counts from that mean arrival, which takes the 4.9 ps.

Release 3.2's change (writes to ``ID``, ``OCCUPANCY`` and ``CONFIG``
refused, ``ID`` 0x47524302) was first made ready on RTL only. Its RTL and
bench patches are in ``b12_eco1/`` (``make b12-eco1-bench``, and ``make
b12-eco1-bench-fault`` with five planted cases). Its draft on 3.1's netlist
(14 spare cells in two islands, 19 cells and 38 nets changed) is
``b12_eco1/eco_draft.tsv``, proved equal to a synthesis of the patched RTL
(``make b12-eco1-draft-equiv``). Release 3.2's bench patch is one of the
locked limits.

CI runs release 3.1 in a fifth lane: its lock, design, bench and mutant
checks, its flow through placement with the floorplan check and its spare
faults. The same lane runs release 3.2's patched bench with its planted
cases and the ECO stage's checks on its planted change tables, on 3.1's
placed database (on the final database only in the release run).

Open items
----------

- The project's equivalence job of a netlist against the patched RTL itself
  ends undecided for the draft and for 3.2's own synthesis (Release 3.2,
  Open items, for what sign-off proved).
- Hold at FF (+2.1 ps) and the worst setup (+11.5 ps) are thin.
- The known limits of releases 1.x and 3.0 stand.

Release 3.2
===========

Release 3.2 (``choshi_grc_b12_eco1``) is release 3.1 changed in metal and
vias alone. The change table ``b12_eco1/eco_draft.tsv`` is applied to
release 3.1's routed database in wires and vias, by the commands below at
commit 1aa0cb0. It uses 14 spare cells of
islands ``spare_15`` and ``spare_09`` and rewires three register data pins
and two revision readers, so that writes to ``ID``, ``OCCUPANCY`` and
``CONFIG`` are refused with an AHB ERROR and ``ID`` reads 0x47524302
(revision 0x02).

``make b12-eco1-layout`` rebuilds release 3.1 to its final DEF (md5
a3109115) and checks the table against that database. It then applies the
table, routes the 38 changed nets with every other net held as fixed wiring
and M5 as the top layer, and splices their wiring into the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make b12-eco1-layout``, ``make b12-eco1-views``,
       ``make b12-eco1-list``
     - release 3.1's final database, the ECO stage's check, apply, held-net
       route, splice, extraction and timing into ``build/b12_eco1``. Its
       views with their read-back. Its spare cells marked used or free
   * - ``make b12-eco1-masks``, ``make b12-eco1-masks-fault``,
       ``make b12-eco1-picture``
     - the GDS layers that differ between releases 3.1 and 3.2, with the
       planted M7 shape that must be listed, and the pictures of the used
       spare cells and changed nets
   * - ``make b12-eco1-apply-faults``,
       ``make b12-eco1-check-table-faults``, ``make b12-eco1-equiv-faults``
     - the planted change tables that the ECO stage's checks, the floorplan
       check and the draft's equivalence must each fail on
   * - ``make signoff-b12-eco1``
     - release 3.2's layout, views and project checks, then its whole
       sign-off (``signoff/choshi_grc_b12_eco1.toml``)

Sign-off
--------

Release 3.2 was signed off from one clean checkout of commit 1aa0cb0.
``make signoff-b12-eco1 SIGNOFF_FLAGS=--record``, first and alone, ended in
SIGNOFF PASS (30 checks, not applicable: antenna, rebuilt, levels, record)
with 3.2's 19 figures in ``runs/signoff.csv``, and ``signoff/pending`` is
empty. In the same checkout the final DEFs of releases 3.1, 3.0, 1.0 and 2.1
rebuilt unchanged (a3109115, 9b6f9b93, 211ef19e, 688777a5), and 3.2's is
1be1e790. The record is ``runs/b12_eco1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure (sign-off of release 3.2)
     - Release 3.2
     - Release 3.1
   * - cells added, removed, moved, resized, nets rerouted
     - 0, 0, 0, 0, 38 (at most 38)
     - -
   * - frozen against 3.1's final DEF
     - ports, pins, pin order, outline, base layers, clock tree, M6, V6,
       M7: 0 changes
     - -
   * - masks that differ from 3.1
     - M2, M3, M4, M5, V1, V2, V3, V4
     - -
   * - changed paths, func, setup SS / FF, hold SS / FF
     - +1,823.7 / +2,159.7 / +111.9 / +48.7 ps (flow's report)
     - -
   * - changed paths, shift, setup SS / FF, hold SS / FF
     - +6,546.0 / +6,777.3 / +111.9 / +48.7 ps (flow's report)
     - -
   * - setup, func, at SS / TT / FF
     - +10.5 / +87.0 / +130.2 ps
     - +11.5 / +87.0 / +130.2 ps
   * - hold, func, at FF / TT / SS
     - +2.1 / +3.0 / +4.9 ps
     - +2.1 / +3.0 / +5.9 ps
   * - setup / hold, shift
     - +5,907.6 ps at SS / +2.1 ps at FF
     - +5,908.6 / +2.1 ps
   * - static IR drop, VDD / VSS
     - 1.61% (11.3 mV) / 2.48% (17.4 mV)
     - the same
   * - power at TT on the workload
     - 115.0 mW
     - 115.0 mW
   * - wire
     - 456,069 um
     - 455,746 um

Closed in release 3.2: the change on the routed database, its sign-off, the
mask list, and the spare cells used (14) and free (631) per island in the
integration notes.

Open items
----------

- Sign-off's rtl check passed, but 4 of its 25,515 compare points
  (``u_csr.event_count[1]`` to ``[4]``) rest on random cycles, not a proof.
  Its equiv check against the synthesis of the patched RTL proves all 7,361
  registers.
- The project's own netlist-against-RTL equivalence job ends undecided
  (INCONCLUSIVE) on the derivative and is never counted as a pass (Tools
  notes in ``tools/``).
- Sign-off's setup at SS is 1 ps lower than 3.1's, from a 1 ps later
  reference clock arrival of the port budget, whose cause in the extraction
  was not traced.
- Hold at FF (+2.1 ps) and setup (+10.5 ps) stay thin.
- The apply stage's check for a spare already in use in the database has no
  planted case of its own.

Release 3.3
===========

Release 3.3 (``choshi_grc_b12_gated``) is the derivative's next base-layer
revision. It folds release 3.2's change into the RTL (writes to ``ID``,
``OCCUPANCY`` and ``CONFIG`` refused, ``ID`` 0x47524303 with revision 0x03)
and clocks each of the 32 register-file ports through a gate of its own.
Release 3.0's ports, pins, pin order, outline, bands, macro places and bumps
and release 3.1's spare islands and revision cells, made by query on the new
placement with every spare free, are kept. The design is in the choshi_grc
Specification (Next base-layer revision, release 3.3).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make b12-gated-copy``, ``make b12-gated-synth``,
       ``make b12-gated-layout``, ``make b12-gated``
     - the copy, its synthesis, the layout through the ECO rounds into
       ``build/b12_gated``, and the views with their read-back
   * - ``make b12-gated-bench``, ``make b12-gated-bench-fault``,
       ``make b12-gated-drain-enable``
     - the locked bench with its patches under the derivative's checkers,
       the copy without the refusal, and the drain-enable bench
   * - ``make b12-gated-clock-bench``, ``make b12-gated-clock-faults``,
       ``make b12-gated-duties``
     - the clock bench with its scan case, its four planted faults, and the
       duties of every port on the workload
   * - ``make b12-gated-gate-check``, ``make b12-gated-gate-check-faults``
     - the gate check on the synthesized netlist (``B12G_GATE_NETLIST``
       names the final one) and its planted netlists
   * - ``make b12-gated-classes``, ``make b12-gated-classes-fault``
     - the path classes at placement, global route and on the final layout,
       with the gate enables by group, and the planted read gate on
       ``ren_in``
   * - ``make b12-gated-check-floorplan``, ``make b12-gated-check-final``,
       ``make b12-gated-check-faults``, ``make b12-gated-list``
     - the floorplan check with the spare items and revision 0x03, its
       planted faults, and the spare cells of the final layout
   * - ``make b12-gated-equiv``, ``make b12-gated-tree-report``
     - the synthesis proved equal to the RTL, and the trees of releases 3.0,
       3.1 and 3.3 side by side
   * - ``make signoff-b12-gated``
     - release 3.3's layout, views and project checks, then its whole
       sign-off (``signoff/choshi_grc_b12_gated.toml``)

Sign-off
--------

Release 3.3 was signed off from one clean checkout of commit 112562e.
``make signoff-b12-gated SIGNOFF_FLAGS=--record``, first and alone, ended in
SIGNOFF PASS (30 checks, not applicable: antenna, rebuilt, levels, record)
with 3.3's 19 figures in ``runs/signoff.csv``, and ``signoff/pending`` is
empty. Its two faults were caught: the copy without the refusal by the bench,
and the copy with every gate enable tied high by the rtl check. In the same
checkout the final DEFs of releases 3.2, 3.1, 3.0, 1.0
and 2.1 rebuilt unchanged (1be1e790, a3109115, 9b6f9b93, 211ef19e,
688777a5), and 3.3's is 847579a9. The record is ``runs/b12_gated.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - Release 3.3
     - Release 3.1
   * - power at TT on the workload
     - 81.47 mW (goal at most 90)
     - 115.03 mW
   * - register files, clock network, sequential, combinational
     - 63.56, 4.18, 7.04, 6.68 mW
     - 97.49, 4.08, 6.95, 6.51 mW
   * - setup, func, at SS / TT / FF
     - +18.7 / +92.4 / +132.3 ps
     - +11.5 / +87.0 / +130.2 ps
   * - hold, func, at FF / TT / SS
     - +3.5 / +6.2 / +11.1 ps
     - +2.1 / +3.0 / +5.9 ps
   * - setup / hold, shift
     - +6,006.4 ps at SS / +3.5 ps at FF
     - +5,908.6 / +2.1 ps
   * - worst gate-enable class (final layout, flow timing on sign-off's
       extraction)
     - list store read, +105.0 ps; no port reaches a gate enable
     - -
   * - static IR drop, VDD / VSS
     - 1.18% (8.3 mV) / 1.72% (12.0 mV)
     - 1.61% / 2.48%
   * - placed cells, routed utilization, SLVT
     - 38,299, 50.1%, 3.95%
     - 38,152, 50.0%, 3.15%
   * - mean ``clk`` arrival at SS, first trunk buffer
     - 288.3 ps, BUFx16f
     - 313.6 ps, BUFx8
   * - mutants, coverage of lines and branches
     - 27 of 30 (20 of 20 control), 99.57% and 99.43%
     - 27 of 30, 99.57% and 99.43%

The release 3.1 power groups come from sign-off's power check alone on 3.1's
final layout (a3109115), rebuilt in a development build.

Closed in release 3.3: the register-port change in the RTL; the clock gates
with their clock enables, benches, gate check and path classes; review rows
G3-1 to G3-4; a trunk rule in the tree stage; the project's equivalence
proof of the derivative's synthesis against its RTL (``make
b12-gated-equiv``, in CI); and the planted case of the ECO stage's check for
spares already in use (``make b12-eco1-apply-in-use``, release 3.2's table
on 3.2's own final database, 44 pins refused). CI runs release 3.3 in a
sixth lane: its function sign-off with mutants, benches and faults, the
clock bench, duties, gate check, equivalence, flow through placement with
the floorplan check and path classes, and the early check.

Open items
----------

- Sign-off's rtl check passed, but 5 of its 25,547 compare points
  (``u_csr.event_count[0]`` to ``[4]``) rest on random cycles: the RTL's
  chain of additions and the netlist's full-adder tree share no inner points
  within the check's solver limit, and a trial with ``patience = 4`` left
  them so. The project's equivalence proof and sign-off's equiv check cover
  those registers between them.
- The project's equivalence proof takes the reference's reads past the end
  of the five-entry vector arrays as any value (Tools notes in ``tools/``).
  The jobs of releases 3.1 and 3.2 were not run again with it.
- Hold at FF is +3.5 ps; the worst setup path stays ``lr_valid`` into the
  line-buffer gate enables (+18.7 ps).
- The clock bench runs on the RTL; the gate function of the final netlist is
  judged by the gate check and by sign-off's power figure, not by a gate-level
  clock bench.
- The known limits of releases 1.x, 3.0 and 3.1 stand.

Release 1.2
===========

Release 1.2 is release 1.1 with the ports' behaviour at a reset that the
Interface Specification gives (Resets seen at the ports): ``lr_ready``,
``el_ready`` and ``dr_valid`` are low from the cycle in which the core reset
is first asserted, and ``ahb_hreadyout`` is high while ``hresetn`` is low,
with an access cut by the fabric reset not taken up after it. The design is
in the choshi_grc Specification (Reset entry at the ports, releases 1.2, 2.2
and 3.4). Release 1.1's patched copy is laid out anew with release 1.0's
settings and outline in ``build/eco1``, so release 1.1's ECO stage is not
part of the build. The pins, pin order and outline are release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``make eco1-copy``, ``make eco1-synth``, ``make eco1-place``,
       ``make eco1-layout``, ``make eco1-views``
     - the patched copy, its synthesis, the layout through placement and
       through the ECO rounds into ``build/eco1``, and the views with their
       read-back
   * - ``make eco1-equiv``, ``make eco1-early``, ``make eco1-check-floorplan``
     - the netlist of global placement proved equal to the patched RTL,
       sign-off's early check on that placement, and the floorplan check
   * - ``make signoff-eco1``
     - release 1.0's flow for the frozen check, release 1.2's layout, views
       and project checks, then its whole sign-off
       (``signoff/choshi_grc_eco1.toml``)

Sign-off
--------

Release 1.2 was signed off from one clean checkout of commit 6dff75c.
``make signoff-eco1 SIGNOFF_FLAGS=--record``, first and alone, ended in
SIGNOFF PASS in 26 min 49 s (30 checks, not applicable: antenna, rebuilt,
levels, record) with its figures in ``runs/signoff.csv``, and
``signoff/pending`` is empty. The frozen check against release 1.0's flow
found no change to the ports, pins, pin order and outline, and the fault
without the refusal was caught by the register test. The project's own
checks passed in the same run. The final DEF is 9be749b7, the same as the
development build's. The record is ``runs/reset_entry.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.2
     - Release 1.1
   * - setup, func, at SS / TT / FF
     - +14.4 / +91.0 / +133.8 ps
     - +10.1 ps at SS
   * - hold, func, at FF / TT / SS
     - +2.1 / +7.6 / +17.0 ps
     - +1.9 ps at FF
   * - setup and hold, shift
     - +3,358.8 ps at SS, +2.1 ps at FF
     -
   * - static drop, VDD and VSS
     - 2.09% and 2.28%
     - 2.09% and 2.28%
   * - power at TT on the workload
     - 144.41 mW (121.70 mW in the macros)
     - 144.22 mW
   * - placed cells without fill, taps and decaps
     - 41,704 (1,122 hold buffers)
     - 43,000
   * - utilization after the scan swap, routed
     - 45.64%, 49.1%
     - release 1.0's (45.8%, 49.4%) and eight cells
   * - SLVT share
     - 3.56%
     - 3.16%
   * - coverage of lines and branches; mutants caught (all, control)
     - 99.14%, 98.84%; 29 of 30, 19 of 20
     -

Open items
----------

- Sign-off's mutant draw leaves two changes uncaught by the locked bench.
  ``finish`` of the register slave stuck at 1 loads ``ahb_hrdata`` in every
  cycle, which the Interface Specification leaves undefined outside the
  cycle that ends a read, so no test can see it. The bypass of the reset
  synchronizers ignoring the pin changes nothing at the ports in the bench's
  test-mode cases, since the pin itself holds ``ahb_hreadyout`` high; the
  project's four-state run in test mode catches the same change on a planted
  copy.
- Hold at FF is +2.1 ps, and setup at SS +14.4 ps on the line port's path
  into the line buffer's gate enables.
- The known limits of release 1.x stand: typical-only register-file timing,
  the DRC deck on sampled windows and LVS without device extraction.

Release 2.2
===========

Release 2.2 is release 2.1 with the same reset behaviour at the ports as
release 1.2, in the grade's own intake, list store and drain. The grade's
drain gates its multiplexed ``dr_valid`` with the core reset's hold, and
its pins may change in that cycle, as the Interface Specification says for
the edge at which the reset acts. The grade is laid out anew by its own flow
in ``build/g1200``. Ports, pins, pin order and outline are release 1.0's, as
in release 2.1.

The commands are release 2.1's (``make grade-1200``, ``make g1200-benches``,
``make g1200-bench-faults``, ``make g1200-gate-check`` and ``make
signoff-1200``).

Sign-off
--------

Release 2.2 was signed off from one clean checkout of commit c99bb61.
``make signoff-1200 SIGNOFF_FLAGS=--record``, first and alone, ended in
SIGNOFF PASS in 28 min 32 s (29 checks, not applicable: antenna, rebuilt,
levels, faults, record) with its figures in ``runs/signoff.csv``, and
``signoff/pending`` is empty. The frozen check against release 1.0's flow
found no change. The project's own checks passed in the same run, among them
the grade's three benches and their planted faults and the gate check of
the final netlist. The final DEF is 12d1d3e2, the same as the development
build's. The record is ``runs/reset_entry.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 2.2
     - Release 2.1
   * - setup, func, at SS / TT / FF
     - +19.1 / +93.5 / +131.6 ps
     - +4.1 ps at SS
   * - hold, func, at FF / TT / SS
     - +2.0 / +4.0 / +8.0 ps
     - +2.1 ps at FF
   * - setup and hold, shift
     - +3,763.5 ps at SS, +2.0 ps at FF
     -
   * - static drop, VDD and VSS
     - 1.71% and 1.63%
     - 1.70% and 1.53%
   * - power at TT on the workload
     - 105.96 mW (80.38 mW in the register files, 5.99 mW in the clock
       network)
     - 104.9 mW (80.5, 5.4 mW)
   * - placed cells without fill, taps and decaps
     - 43,624 (1,197 hold buffers)
     - 44,329 (1,473)
   * - utilization after the scan swap, routed
     - 46.51%, 50.2%
     - 46.6%, 49.9%
   * - SLVT share
     - 6.51%
     - 3.79%
   * - coverage of lines and branches; mutants caught (all, control)
     - 99.15%, 98.84%; 29 of 30, 19 of 20
     -

Open items
----------

- Sign-off's mutant draw leaves the same two changes uncaught as in release
  1.2 (Release 1.2, Open items).
- Hold at FF is +2.0 ps. Power is within its goal of 115 mW.
- The known limits of release 2.1 stand.

Release 3.4
===========

Release 3.4 (``choshi_grc_b12_gated``) is the derivative's next base-layer
revision: release 3.3 with the same reset behaviour at the ports as release
1.2, in the derivative's own drain and list store, and revision 0x04
(``ID`` 0x47524304). It is laid out anew by release 3.3's flow in
``build/b12_gated``, with release 3.0's ports, pins, pin order, outline,
bands, macro places and bumps and release 3.1's spare islands and revision
cells, every spare free. Release 3.2's metal-only stage runs at its sign-off
commit, since no later layout starts from release 3.1's database.

The commands are release 3.3's, with the floorplan check and its planted
cases expecting revision 0x04.

Sign-off
--------

Release 3.4 was signed off from one clean checkout of commit 32c2eff.
``make signoff-b12-gated SIGNOFF_FLAGS=--record``, first and alone, ended in
SIGNOFF PASS in 42 min 52 s (30 checks, not applicable: antenna, rebuilt,
levels, record) with its figures in ``runs/signoff.csv``, and
``signoff/pending`` is empty. Both faults were caught: the copy without the
refusal by the register test, and the copy with every gate enable tied high
by the rtl check (32 gate latches differ). The frozen check against release
3.0's flow found no change. The project's own checks passed in the same run:
the floorplan check on the placed and final layouts (16 items, revision
0x04) and its 8 planted cases, the spare list (645 free, 0 in use), the path
classes (no port into a gate enable) and their fault, the gate check and its
netlists, the benches, the clock bench and its faults, and the duties. The
final DEF is 4adb0d76, the same as the development build's. The record is
``runs/reset_entry.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 3.4
     - Release 3.3
   * - setup, func, at SS / TT / FF
     - +11.4 / +88.4 / +129.2 ps
     - +18.7 / +92.4 / +132.3 ps
   * - hold, func, at FF / TT / SS
     - +4.4 / +11.9 / +19.1 ps
     - +3.5 / +6.2 / +11.1 ps
   * - setup and hold, shift
     - +3,815.0 ps at SS, +4.4 ps at FF
     - +6,006.4 ps, +3.5 ps
   * - static drop, VDD and VSS
     - 1.42% and 1.97%
     - 1.18% and 1.72%
   * - power at TT on the workload (goal at most 90 mW)
     - 81.08 mW
     - 81.47 mW
   * - register files, clock network, sequential, combinational
     - 63.55, 3.97, 6.93, 6.63 mW
     - 63.56, 4.18, 7.04, 6.68 mW
   * - placed cells without fill, taps and decaps; routed utilization
     - 38,332; 50.1%
     - 38,299; 50.1%
   * - mean ``clk`` arrival at SS
     - 306.4 ps
     - 288.3 ps
   * - coverage of lines and branches; mutants caught (all, control)
     - 99.15%, 98.88%; 27 of 30, 19 of 20
     - 27 of 30, 20 of 20

The duties on the workload are release 3.3's (staging read clock enable
84.1%, write 49.5%, list read and write 55.1%).

Open items
----------

- Setup at SS is +11.4 ps, 7.3 ps below release 3.3's on the same line-port
  path, with a mean ``clk`` arrival 18.1 ps later in the new tree.
- Sign-off's mutant draw leaves the two 12-bank survivors of release 3.0,
  release 1.x's in ``grc_ahb_slave``, and the fabric synchronizer's bypass
  ignoring its pin in test mode, which the project's test-mode power-up run
  catches on a planted copy (Release 1.2, Open items).
- The open items of release 3.3 stand: the rtl check's five
  ``u_csr.event_count`` points on random cycles, the clock bench on the RTL
  alone, and the known limits of releases 1.x, 3.0 and 3.1.
