Release 3.1, choshi_grc_b12_spares: spare cells and revision cells
==================================================================

Release 3.1 is the derivative (release 3.0) with 43 spare-cell islands and the revision of ``ID`` in tie
cells, built into ``build/b12_spares`` by ``make b12-spares`` from ``b12_spares/`` (the register unit with
the revision wrapper, the tie cells' models for the project's own runs, and the settings) over the
derivative's copy. The flow is the derivative's at 8 threads with one stage more, ``4_spares``, between the
scan swap and global placement. This record has the trials of the islands, what failed on the way, the
layout, the ECO's draft for release 3.2, and the clean-checkout sign-off.

.. image:: b12_spares.png

The picture (``make b12-spares-picture``, from the final DEF): macros green, logic cells grey, the 43 spare
islands red, the 16 revision cells yellow, beside the register unit near the west edge.

Islands
-------

Each trial ran the islands stage on the same scan-swapped database; the count and the farthest sampled
row site (every 0.54 um along each row) are the stage's own figures.

=================================================== ======== ======== ======== ====================
grid                                                on grid  added    in strip farthest site (um)
=================================================== ======== ======== ======== ====================
20 um lattice over the core, centred                35       16       6        14.23
lines spread over the staging row's bands,          31       11       5        14.99
round(height / 20) a band, one column in the strip
same, ceil(width / 20) columns in the strip         32       9        4        14.99
ceil(height / 20) lines a band (kept)               41       2        2        14.91
=================================================== ======== ======== ======== ====================

A uniform lattice leaves its lines where the bands do not need them: the row of islands at y = 51 um stood
17 um below the staging row, and 16 islands had to be added along the row's lower edge and in the strip.
Spreading the lines over each band that the staging row leaves, four in the 66.5 um band below it and one
in the drain band, puts every row site of the open bands within 13.1 um of a grid island, and two columns
in the 29.7 um strip serve it with the islands above and below. Two islands are added beside the list
macros, where the lines of 27.1 and 43.7 um fall on the macros. The floorplan check finds the largest
distance exactly over all row sites: 14.97 um at (80.49, 71.69) um, the strip's lower-left corner.

Layout
------

Synthesis of 3.1's RTL gave 30,024 cells (31,079 for release 3.0; the revision wrapper changed the
synthesis' choices), 7,361 registers. Flow figures at 8 threads:

=============================================== ==========================================================
figure                                          choshi_grc_b12_spares
=============================================== ==========================================================
utilization after the scan swap                 45.92%, and 46.30% with the islands and revision cells
placed instances without fill (placement)       38,842, SLVT 4.2%
router                                          0 DRC violations
setup, func, SS (flow, sign-off's extraction)   +10.6 ps (release 3.0 +19.9 ps)
hold, func, FF                                  +2.1 ps (release 3.0 +2.4 ps)
setup / hold, shift                             +5,912.1 ps at SS / +2.1 ps at FF (views' read-back)
floorplan check, placed and final layouts       16 of 16 items each, among them islands 43 (731 cells),
                                                spare_reach 14.97 um, spare_ties 1,376 inputs tied and all
                                                cells unchanged since the stitch stage, revision 0x01
=============================================== ==========================================================

The placement stage's tie-fanout repair inserted 1,028 tie cells for the loads of the synthesis' ties and
passed over the 86 island ties (each kept with its 16 loads) and the 16 revision ties, which are dont_touch; no stage
after it moved, resized or reconnected a spare or revision cell (the floorplan check on the final DEF).

The worst setup path is the derivative's: ``lr_valid`` through its port buffer to the enable of an intake
clock gate. Its data path is 4 ps shorter than in release 3.0, but the port's input delay counts from the
mean ``clk`` arrival at the registers, which is 313.6 ps at SS in release 3.1 against 281.3 ps in release
3.0, while the gate's own clock arrives only 7 ps later (206.2 against 198.9 ps in the flow's report). The
new tree, built on 3.1's netlist and placement, is 32 ps deeper on average, and that costs the input port
paths the margin: +11.5 ps in sign-off against +16.4 ps. Hold at FF is +2.1 ps against +1.8 ps.

What failed on the way
----------------------

* The flow's constraints check after global placement failed on 43 unclocked register pins, the spare
  flip-flops' clock pins, which are tied low by design. The check now takes those pins, and only those, as
  unclocked; sign-off's constrained check passed on the same layout (``make b12-spares-early``).
* The floorplan check's revision item first failed on 3.1's placed layout: synthesis leaves the unread
  tie output of each bit on a net with no load. The item reads an output on a net that nothing reads as
  open.
* The first whole sign-off of the development build failed nine checks (gatesim, equiv, rtl, structure,
  crossings, frozen, power, ir, parasitics): each island's tie nets were named as their tie cells
  (``spare_00_tie_a``), so the netlist reader of sign-off stopped ("Cannot add cell ... because a signal
  with the same name was already created") and the parasitics of those 86 nets could not be found by
  name. The nets are now ``spare_NN_tied_a`` and ``_b``, and the second run of the same layout passed all
  checks but the record, which needs ``--record``.

ECO draft of release 3.2
------------------------

``make b12-eco1-draft`` maps release 3.2's change on 3.1's synthesized netlist, from its own nets, onto the
free spare cells nearest the register port's registers (their centre at (4.1, 36.6) um), checks every net
and pin against 3.1's final layout, and writes ``b12_eco1/eco_draft.tsv``. The refusal term takes the
phase and state registers' inverted outputs and the fabric reset (net ``_11872_``):

=========================================== ====================================================================
cells                                       function
=========================================== ====================================================================
NAND3 (state)                               not IDLE
NOR2 (phase_valid, phase_write)             an access that writes
NAND2, NAND2, NOR2 (address bits 5, 4, 2, 1) those bits low
INV (bit 0), NAND2 (bit 3, bit 0)           not (bit 3 low and bit 0 high)
NAND3, NOR3                                 refuse = all of the above, not IDLE's complement, fabric reset low
INV                                         not refuse
OR2, OR2                                    ``state[1]`` and ``state[0]`` set on refuse
INV, OAI22                                  ``request`` keeps its value on refuse, else takes its next value
=========================================== ====================================================================

14 spare cells in two islands, ``spare_15`` (10 cells, 10.4 um from the registers' centre) and
``spare_09`` (4 cells, 12.1 um); the plan's estimate was three islands, but the two nearest hold what the
change needs. With the three register data pins and the two revision readers (bit 0 to its tie-low, bit 1
to its tie-high), 19 cells change their connections, and 38 nets change: 14 new, 16 existing ones that gain
or lose a pin, 4 tie nets that lose spare inputs, and 4 revision nets. That count is the basis of 3.2's
nets-rerouted goal.

The first draft held ``request`` low on a refusal with an AND2 (13 cells). The project's equivalence job
of its netlist against the patched RTL came back undecided (INCONCLUSIVE, no relation between the
registers found), and reading the RTL showed why: the refusal arm keeps ``request`` as it is, and the AND2
differs from that in states that the reset never reaches (IDLE with ``request`` high). The draft now
keeps ``request`` with an OAI22 and an inverter. Then:

* the draft's netlist against a synthesis of the patched RTL (``make b12-eco1-draft-equiv``, netlist
  against netlist): EQUIVALENT;
* the draft's netlist under release 3.2's bench from the cell models (``make b12-eco1-draft-sim``):
  read_only, registers, unmapped, errors, core_reset and fabric_reset pass, and 3.1's synthesized netlist
  fails read_only;
* the project's equivalence job of the draft's netlist against the patched RTL, with the stages of 3.1's
  or of 3.2's synthesis as hints, and of 3.2's own synthesis against the patched RTL
  (``make b12-eco1-equiv``): each INCONCLUSIVE after 14 to 15 minutes. That step is not proved here;
  sign-off's rtl and equiv checks on 3.2's layout judge it.

Release 3.2's bench patch
-------------------------

The bench patch (``b12_eco1/bench.patch``) was written from the Interface Specification apart from the RTL
patch. Its model of refused accesses takes the write bit, so the locked register test's writes to 0x00,
0x20 and 0x24 now expect ERROR and no effect, ``ID`` reads 0x47524302, and a new test, ``read_only``,
covers refused writes to the three registers at several aliases, low address bits and sizes, refused
writes back to back with reads and writes of other registers (a ``CTRL`` read in the refusal's second
cycle gets OKAY), the bus parked on HTRANS IDLE at 0x00 with HWRITE high, accesses after a refusal, the
first access after either reset, reads of the three, and the counters, ``CTRL`` and ``ERR`` as before;
each case is counted and a case that never ran fails the run.

``make b12-eco1-bench``: the derivative's 11 runs and read_only with seeds 1 and 2 pass on the patched
copy under the derivative's checkers. ``make b12-eco1-bench-fault``: on 3.1's RTL read_only fails ("ID
reads 47524301 (HRESP 0), release 3.2 reads 47524302") and so does the register test; on a copy of 3.2's
RTL without the refusal read_only fails on the first refused write; on the three copies whose refusal is
taken without an access, taken outside IDLE, or reaches the state but not the request, it fails with "AHB
ERROR at 00000000 without its first cycle", "pipelined access at 00000004 answered HRESP 1" and "AHB access
at 00000000 held HREADYOUT low for 16 cycles".

``make signoff-b12-eco1-function`` (sign-off's lock, design, bench and mutants on release 3.2's copy, in the
development build)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        16 of 16 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 719 s
    SIGNOFF PARTIAL choshi_grc_b12_eco1 (not signed off): 4 passed; not run: coverage, gatesim, size, ...

The 12 bench runs, ``test=read_only`` among them, passed in Verilator; mutants 27 of 30 caught (3 others
proved equivalent) and control mutants 20 of 20. The three survivors are the derivative's: the register
port's ``finish`` term stuck at 1, a bitmap group enable of bank 0 stuck at 0, and the second-pass clear of
bank 7 inverted.

Sign-off from a clean checkout
------------------------------

Release 3.1 was signed off from a clean clone of commit cd7e8e2, with ``build/`` a link to an empty folder
under ``/var/cache`` and the locked limits beside it: ``make signoff-b12-spares SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``, first and alone, in 43 min 35 s. It built the derivative's copy, 3.1's synthesis,
layout and views (final DEF md5 a3109115, the development build's), release 3.0's layout to its final DEF
for the frozen check (md5 9b6f9b93, unchanged), and ran the project's checks, all passing: the floorplan
check on the placed and final layouts (16 items each), its eight spare faults, GDS layers, SLVT share,
scan shift of the 16 chains, the four-state check, the views with their read-back and eight faults, the
spare-cell list (731 cells in 43 islands and 16 revision cells) and the derivative's bench under its
checkers (11 of 11). Then::

    PASS  frozen       4 of 4 items passed, 222 s
    PASS  slack        36 of 36 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 882 s
    PASS  gatesim      22 of 22 items passed, 1079 s
    PASS  rtl          7 of 7 items passed, 1177 s
    PASS  ir           2 of 2 items passed, 1764 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS choshi_grc_b12_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its report's items, shortened; every figure equals the second development run's::

    frozen   ports, pins, pin_order, outline   0 changes each, against release 3.0's final DEF
    ir       drop/VDD  1.6103 % (at most 3), 11.3 mV at u_staging.u_regfile[5].u_macro (55.048, 86.64)
    ir       drop/VSS  2.4847 % (at most 3), 17.4 mV at u_list_store_u_regfile_0__u_macro_clock7341 (74.952, 12.42)
    power    total     115 mW on the run test=workload, mode func, corner TT
    mutants  all       90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants  control   100 % (at least 70), 20 of 20 caught (5 others proved equivalent)
    drc      deck      ran 258 rules

The worst setup path at SS in the functional mode, from the timing report, shortened::

    Startpoint: lr_valid (input port clocked by clk)
    Endpoint: u_intake.g_entry[0].u_gate.u_icg_copy10 (rising clock gating-check end-point clocked by clk)
                              0.5900    0.9290 ^ input external delay
         4    3.2827    0.0173    0.0301    0.9715 ^ port_buffer7307/Y (BUFx4_ASAP7_75t_SL)
         3   11.3704    0.0368    0.0287    1.0002 ^ remap7852/Y (AND2x4_ASAP7_75t_SL)
                        0.0272    0.0041    1.0393 ^ u_intake.g_entry[0].u_gate.u_icg_copy10/ENA (ICGx1_ASAP7_75t_SL)
                        0.0200    0.0020    1.1151 ^ u_intake.g_entry[0].u_gate.u_icg_copy10/CLK (ICGx1_ASAP7_75t_SL)
                                 -0.0270    1.0881   clock uncertainty
                                 -0.0373    1.0508   library setup time
                                            0.0115   slack (MET)

Sign-off's figures: setup +11.5 ps at SS (+87.0 at TT, +130.2 at FF) and hold +2.1 ps at FF (+3.0 at TT,
+5.9 at SS) in the functional mode; in the shift mode setup +5,908.6 ps at SS (+6,245.5 at TT, +6,435.0 at
FF) and hold the same as the functional mode's; mean ``clk`` arrival 313.6 ps at SS, 229.2 at TT and 183.1 at
FF; clock skew 36.0 ps; 115.0 mW on the workload at TT (register files 97.5, clock network 4.1, leakage
2.1 mW); 38,152 placed cells, 731 of them spare cells and ties and 16 revision cells; 50.0% routed;
455,746 um of wire; 0 router and 0 DRC violations. Coverage is 99.57% of lines and 99.43% of branches.

In the same checkout, after the sign-off, ``make build/final/choshi_grc.def g1200-layout`` rebuilt release
1.0's and release 2.1's final DEFs to their release checksums (211ef19e and 688777a5) in 8 min 23 s, so
the flow's new stage and the changed global placement, stitch and flow-check scripts changed neither
release's layout, nor release 3.0's (9b6f9b93).

CI
--

``.ci/run`` on a clean clone of commit 292903f (the release commit's files with the documents, the tools
log excerpt and a comment), with an empty ``HOME``, ran its five lanes side by side: 31 of 31 steps passed
in 12 min 22 s. The new lane ran release 3.1's lock, design, bench and mutant checks, its bench under the
derivative's checkers, its flow through placement with the floorplan check and the eight spare faults, the
early check, and release 3.2's patched bench with its five planted cases.
