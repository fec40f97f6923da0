Release 1.1 functional ECO
==========================

Release 1.1 refuses a register access to an offset that holds no register with the ERROR response. It is
built as a functional ECO on the final database of release 1.0 (commit 6ee2cac's flow, rebuilt by make),
with ``eco/rtl.patch`` and ``eco/bench.patch`` applied to a copy of the RTL, model and bench. The ECO
database comes from ``flow/eco1_patch.tcl`` and one timing round, ``flow/eco1_round.tcl``.

Netlist change
--------------

The patch changes the IDLE arm of the register slave, so the next state of ``state[0]``, ``state[1]`` and
``request`` changes and nothing else. The script reads the nets it needs from the registers by name (the
six address registers' outputs, ``phase_valid`` through its inverter, ``state[0]``, ``request`` and the
IDLE-or-WAIT term that feeds ``state[0]``'s next-state gate) and adds eight cells:

============================== ========= ====================== ================================
cell                           type      placed at (um)         function
============================== ========= ====================== ================================
``eco1_offset_low_gate``       OA21x2    (5.076, 28.080)        address bits 2 to 0 at most 2
``eco1_listed_gate``           OA211x2   (5.130, 27.540)        offset at most 10
``eco1_idle_access_n_gate``    NAND3x1   (11.394, 36.720)       not (IDLE, valid, no reset)
``eco1_refused_gate``          NOR2x1    (9.342, 36.180)        refused
``eco1_refused_n_gate``        INVx1     (8.802, 37.260)        not refused
``eco1_state0_next_gate``      OR2x2     (10.584, 35.910)       old next state or refused
``eco1_state1_next_gate``      OR2x2     (8.208, 38.610)        old next state or refused
``eco1_request_next_gate``     AO22x1    (9.396, 39.150)        refused selects request
============================== ========= ====================== ================================

Each cell took a run of fill cells exactly its width, nearest to the registers it reads (14 fill and
decap cells removed, none added). Only the 21 nets that gained or lost a pin lost their wires: the eight
new nets, the six address outputs, ``phase_valid``, ``state[0]``, the IDLE-or-WAIT term, ``request`` and
the three old next-state nets. After an incremental global route the router routed them in 2 seconds with
no violation. The round on sign-off's extraction found setup +10.1 ps at the slow corner, hold +2.1 ps at
the fast one and every port buffered, so it repaired nothing ("no round needed"). The final report gives
the same worst slacks as release 1.0's.

Sign-off's frozen check against release 1.0's final DEF, in the clean-checkout run below, found no change
to ports, pins, pin order, outline, placement or clock tree, and gave the figures that the goals bound:

============== ====== ========================
figure         value  goal (the ECO's plan)
============== ====== ========================
cells_added    8      at most 8
cells_moved    0      at most 0
cells_removed  0
cells_resized  0
nets_rerouted  21     at most 21
============== ====== ========================

A first configuration listed the 14 removed fill cells under ``except``. The frozen check then failed its
``listed`` item ("14 frozen.except names that match no change"), since its placement item leaves fill and
decap cells out, and the list was taken out.

Changed paths
-------------

Worst slack of the paths into each register whose next state changed and out of each register that the
new cells read, release 1.0 against release 1.1, from ``make eco1-paths`` (setup at the slow corner, hold
at the fast one, both on sign-off's extraction):

================================ =============== =============== ============= =============
path                             setup 1.0 (ps)  setup 1.1 (ps)  hold 1.0 (ps) hold 1.1 (ps)
================================ =============== =============== ============= =============
into ``state[0]``                2,141.1         2,078.4         57.2          71.2
into ``state[1]``                1,993.7         1,959.9         61.7          76.1
into ``request``                 2,003.0         1,963.2         55.0          54.7
from ``phase_valid``             1,251.7         1,255.5         31.0          31.1
from ``state[0]``                1,214.5         1,198.9         35.6          41.0
from ``state[1]``                1,211.0         1,210.7         39.8          39.8
from ``state[2]``                1,209.8         1,213.3         36.2          36.3
from ``request``                 723.9           716.5           22.5          22.5
from ``phase_address[0]`` to [5] 2,266.0 to      2,148.7 to      21.6 to 23.0  24.1 to 27.8
                                 2,277.4         2,188.3
================================ =============== =============== ============= =============

The new gates take up to 121 ps of the address paths' setup slack, which stays above 2.1 ns on the 2.5 ns
``hclk``, and they add to hold slack. The worst setup and hold of the block (+10.1 ps and +2.1 ps in the
flow) are on ``clk`` paths that the ECO does not touch.

What failed on the way
----------------------

- The first patch named each new cell and its output net alike, and sign-off's netlist reader refused
  the ECO's netlist (a cell and a net of one name). The cells are now ``eco1_*_gate``.
- The first placement took the nearest run of fill that was wide enough and refilled the rest: 13 fill
  cells were added for 10 removed. Counting each fill cell that a run would need as 2 um of distance
  found an exact run for every cell.
- A derivation run of ``make equiv`` with the patched RTL but the default synthesis folder synthesized
  the patched RTL into ``build/synth`` and so rebuilt release 1.0's layout from it. That build was
  removed, and release 1.0 rebuilt from its own RTL gave the final DEF of release 1.0 again (same
  checksum). The trap is written in the tools' notes.

Clean-checkout sign-off
-----------------------

Commit d098989 was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_JOBS=12`` and then ``make signoff-eco1 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` were run in it on 15
cores. The commits after it change documents, run records, CI's package list and make's help only.

Release 1.0 rebuilt to the same final DEF as before (checksum 211ef19e) and ended in SIGNOFF PASS with 29
checks passed, the record check among them, in 40 minutes. Release 1.1 then built its patched copy, synthesis,
ECO, round, views and checks on that build and ended in SIGNOFF PASS with 30 checks passed, frozen and the
planted fault among them, 46 minutes in all. Its final DEF equals that of the
ECO's first build (checksum 8c12c550). ``signoff.csv`` got release 1.1's 17 figures from it, and
``signoff/pending`` is empty. Report lines of release 1.1::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS choshi_grc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's own checks passed on both builds. On release 1.1: check-gds (highest metal M7), check-vt
(SLVT 1,360 of 43,000 instances, 3.16%), scan-shift (16 chains, 610 shift cycles, unchanged lengths),
xcheck on the patched RTL, the views and their read-back (setup +10.1 ps, hold +2.1 ps, equal to the final
report) and the seven fault cases of the views check.

================================ =================== ===================
figure                           release 1.0         release 1.1
================================ =================== ===================
setup, functional mode, SS       +10.1 ps            +10.1 ps
hold, functional mode, FF        +1.9 ps             +1.9 ps
static drop, VDD and VSS         2.09%, 2.28%        2.09%, 2.28%
power, workload at TT            144.2 mW            144.2 mW
placed cells                     42,992              43,000
wire length                      519,551 um          519,614 um
bench runs, coverage             9 runs, 99.6% and   10 runs, 99.6% and
                                 99.4%               99.4%
mutants caught                   29 of 30            29 of 30
================================ =================== ===================

The mutant that survives is release 1.0's: ``finish`` stuck at 1 in ``grc_ahb_slave``, which loads
``ahb_hrdata`` only outside a completed read, where the interface leaves it undefined. The new tests do
not judge it either, so it stays listed with that reason.

Not checked
-----------

The ECO's function rests on the bench and on sign-off's equivalence of the ECO netlist to the patched
RTL's synthesis and to the patched RTL. No gate-level simulation with delays was run on the new cells.
