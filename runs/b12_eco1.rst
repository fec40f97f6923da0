Release 3.2, choshi_grc_b12_eco1: the metal-only change on release 3.1's routed database
=========================================================================================

Release 3.2 is release 3.1's final database with the change table ``b12_eco1/eco_draft.tsv`` applied in
wires and vias, built into ``build/b12_eco1`` by ``make b12-eco1-layout``. The plan and the four steps of
the stage are in the choshi_grc Specification (Release 3.2 on the routed database); this record has the
change as applied, the nets and masks it changed, the changed paths, what failed on the way, and the
clean-checkout sign-off. Every figure below is from the clean-checkout run of commit 1aa0cb0 unless it
names another.

.. image:: b12_eco1.png

``make b12-eco1-picture``, from 3.2's final DEF: the used spare cells in cyan and the changed nets' wiring
in magenta over the whole die, other spare islands red, revision cells yellow. The close view of the
register port's corner (x 0 to 40 um, y 18 to 52 um):

.. image:: b12_eco1_corner.png

The two islands, ``spare_15`` (upper) and ``spare_09`` (lower), lie east of the register port's registers
at the west edge; the changed nets run between them and the registers, and the one short magenta wire at
the yellow revision cells is bit 0's and bit 1's readers moved between their ties.

The change as applied
---------------------

The stage's check step found all 49 rows in agreement with 3.1's final database (``eco2: 49 rows agree
with the database``) and no M6, V6 or M7 shape on the 24 existing changed nets (``upper_shapes.txt`` holds
its header alone). The apply step cleared dont_touch on the 14 spare cells and 8 nets of the table (the four
tie nets of the two islands and four revision nets), made the 49 connections listed in ``applied.tsv``
(the table of the Specification), set the flags again on them and on the 14 new nets, and wrote 3,081 names
to ``dont_touch.txt`` for the final step. No cell was added, moved, resized or removed.

The 38 nets whose wiring changed (``changed_nets.txt``): 14 new nets (``eco2_access_write``,
``eco2_address_0``, ``eco2_high_bits_a``, ``eco2_high_bits_b``, ``eco2_high_bits_low``, ``eco2_idle_n``,
``eco2_low_bits_ok``, ``eco2_refuse``, ``eco2_refuse_n``, ``eco2_request_data_n``, ``eco2_request_next``,
``eco2_state_0_next``, ``eco2_state_1_next``, ``eco2_write_decoded_n``); 16 existing nets that gain spare
inputs or lose a register or revision pin (``_05456_`` to ``_05464_``, ``_05748_``, ``_05815_``,
``_07354_``, ``_11872_``, ``_23661_``, ``_23664_``, ``_29875_``); 4 revision nets (``_11940_``,
``_11966_``, ``_29876_``, ``_29879_``); and the tie nets ``spare_09_tied_a``, ``_b`` and
``spare_15_tied_a``, ``_b``. The held-net route routed 36 of them (two revision nets are left with their
tie cell's pin alone) with 4 violations after the first pass and 0 after the second, on M2 to
M5. Sign-off's goal nets_rerouted counts 38, its limit.

Masks
-----

``make b12-eco1-masks`` (3.1's GDS against 3.2's, layer by layer, XOR of each flattened layer), shortened::

    layer  gds    shapes old  shapes new  differing  status
    M1     19/0   759151      759165      0          same
    M2     20/0   604808      604922      112        differs
    V1     21/0   1694016     1694030     112        differs
    V2     25/0   219786      219852      148        differs
    M3     30/0   467265      467435      98         differs
    V3     35/0   99917       99959       52         differs
    M4     40/0   228502      228607      38         differs
    V4     45/0   75904       75928       24         differs
    M5     50/0   150080      150116      12         differs
    V5     55/0   49786       49786       0          same
    M6     60/0   60907       60907       0          same
    V6     65/0   63099       63099       0          same
    M7     70/0   19675       19675       0          same

Eight masks change (M2 to M5, V1 to V4). M1 gains 14 shapes that lie inside the cells' M1 pins, so its
geometry and mask stay; every cell layer, the labels and pins are the same. ``make b12-eco1-masks-fault``
planted one 0.2 um rectangle on M7 into 3.1's GDS and the list was exactly M7 with one differing shape.

Changed paths
-------------

``build/b12_eco1/paths.txt`` (flow's timing on sign-off's extraction, one mode and corner a session), the
worst path through the table's cells and into each of the three register data pins:

====== ======= ============ ============ ============ ============
mode   corner  setup, table hold, table  setup, block hold, block
====== ======= ============ ============ ============ ============
func   SS      +1,823.7     +111.9       +10.5        +4.6
func   TT      +2,037.5     +70.4        +88.3        +4.1
func   FF      +2,159.7     +48.7        +129.8       +2.0
shift  SS      +6,546.0     +111.9       +5,912.0     +4.6
shift  TT      +6,698.5     +70.4        +6,249.1     +4.1
shift  FF      +6,777.3     +48.7        +6,436.1     +2.0
====== ======= ============ ============ ============ ============

All in ps. The changed paths start and end on the fabric clock (2.5 ns); the least hold is into
``request``'s data pin at FF. No hold or slew fix was needed, so the table has the draft's 49 rows.

Why 3.1's clock tree is deeper than 3.0's
-----------------------------------------

Release 3.1's mean ``clk`` arrival at SS is 32 ps later than 3.0's, which costs the input port paths 4.9 ps
of setup (run record of release 3.1). ``make b12-tree-report`` read both releases' trees from their final
databases, with these results at SS:

========================================== ================== ==================
figure                                     release 3.0        release 3.1
========================================== ================== ==================
sinks, bounding box                        7,330, same box    7,330, same box
levels from the root to every register     7                  7
tree buffers (of them BUFx8)               466 (35)           506 (108)
first trunk buffer ``clkbuf_1_0_0_clk``    BUFx16f at (79.9,  BUFx8 at (96.8,
                                           69.4) um           49.1) um
its output arrival, slew                   101.4 ps, 69 ps    125.9 ps, 103 ps
branches at the first fork                 4                  3
clock wire                                 15,195 um          15,913 um
mean register arrival (the report's)       305.4 ps           339.6 ps
========================================== ================== ==================

The levels and sinks are the same; the 241 integrated clock gates sit 6.2 um from their 3.0 places on
average, moved by the islands, and the tree builder chose a BUFx8 for the trunk buffer of one half of the
tree, placed 26 um from 3.0's, with three branches at the fork instead of four. That buffer's drive carries
24.5 ps of the difference at its own output, and the smaller buffers below it (108 BUFx8 against 35) the
rest. A what-if timing with that one buffer swapped to BUFx16f, not written to any database, moved the mean
arrival from 313.6 to 289.0 ps, about 25 of the 32.5 ps. Cause: the tree builder's choice of the trunk
buffer on 3.1's shifted sinks. It is a fact of 3.1's released tree and, by the frozen clock tree, of 3.2's.

What failed on the way
----------------------

* The first script of the check step called ``isSignal`` on a terminal, which the database has not; it
  reads the signal type now.
* A ``return`` at the script's top level, meant to end it after the checks, ended the whole session with an
  error status; the check-only mode now exits with 0.
* The planted table ``used_twice`` first failed with the message for a spare already in use in the database,
  not with the table's own; the check step now records each row's pin and refuses a second row on it
  first (``is already used by an earlier row``).
* The first development sign-off of 3.2 failed only its record check (no ``--record``); every other check
  passed on the same DEF as this run's (md5 1be1e790).
* Sign-off's setup at SS on 3.2 is +10.5 ps against 3.1's +11.5 ps on the same path, ``lr_valid`` into
  ``u_intake.g_entry[0].u_gate.u_icg_copy10``. Its data path delays are the same to 0.1 ps; the port's input
  delay counts from ``u_line_pipe.stage2_data[36]``'s clock arrival, 340.0 ps against 339.0 ps. The clock
  tree's wiring is unchanged (frozen check), so the extra 1 ps is the extraction of the wiring near that
  clock path; the shapes that cause it were not traced.

Sign-off from a clean checkout
------------------------------

Release 3.2 was signed off from a clean clone of commit 1aa0cb0, with ``build/`` a link to an empty folder
under ``/var/cache`` and the locked limits beside it: ``make signoff-b12-eco1 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``, first and alone, in 31 min. It built the derivative's copy, release 3.1's
synthesis and layout to its final DEF (md5 a3109115, unchanged), the ECO stage to 3.2's final DEF (md5
1be1e790, the development build's), views with read-back (func +10.6 / +2.1 ps, shift +5,912.1 / +2.1 ps),
and ran the project's checks, all passing: the floorplan check on 3.2's final layout (17 items, eco_table
and revision 0x02 among them) and its planted row, the seven planted tables of the apply step, the draft
and its equivalence (EQUIVALENT) with its planted table (NOT-EQUIVALENT), the spare-cell list, the pictures,
the mask list and its fault, GDS layers, SLVT share, scan shift, the four-state check, the views' eight
faults, 3.2's bench and its planted copies, and the bumps. Then::

    PASS  frozen       9 of 9 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  slack        36 of 36 items passed, 118 s
    PASS  routing      6 of 6 items passed, 432 s
    PASS  gatesim      24 of 24 items passed, 715 s
    PASS  rtl          7 of 7 items passed, 767 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 266 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS choshi_grc_b12_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Its report's items, shortened::

    frozen  ports, pins, pin_order, outline, base_layers, clock_tree  0 changes each
    frozen  layer/M6, layer/V6, layer/M7                              0 changes each
    goals   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
    goals   nets_rerouted 38 (at most 38)
    equiv   registers  7361 of 7361 registers' next states proved equal to the synthesised netlist
    rtl     registers  7357 of 7361 registers' next states proved equal to the RTL
    rtl     note: not a full proof: 4 of 25515 compare points rest on 20000 random cycles
            (u_csr.event_count[1], u_csr.event_count[2], u_csr.event_count[3] and 1 more)
    rtl     random     0 differences from the RTL in 64 random runs of 20000 cycles
    ir      drop/VDD   1.6103 % (at most 3), 11.3 mV at u_staging.u_regfile[5].u_macro (55.048, 86.64)
    ir      drop/VSS   2.4847 % (at most 3), 17.4 mV at u_list_store_u_regfile_0__u_macro_clock7341
    power   total      115 mW on the run test=workload, mode func, corner TT
    faults  no_refusal caught by bench:run/test=registers: write of 00000000 answered HRESP 0, expected 1

The worst setup path at SS in the functional mode, shortened::

    Startpoint: lr_valid (input port clocked by clk)
    Endpoint: u_intake.g_entry[0].u_gate.u_icg_copy10 (rising clock gating-check end-point clocked by clk)
                    0.0304    0.0021    0.3400 ^ u_line_pipe.stage2_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.5900    0.9300 ^ input external delay
         4    3.2827    0.0173    0.0301    0.9725 ^ port_buffer7307/Y (BUFx4_ASAP7_75t_SL)
                    0.0272    0.0041    1.0403 ^ u_intake.g_entry[0].u_gate.u_icg_copy10/ENA (ICGx1_ASAP7_75t_SL)
                    0.0200    0.0020    1.1151 ^ u_intake.g_entry[0].u_gate.u_icg_copy10/CLK (ICGx1_ASAP7_75t_SL)
                             -0.0373    1.0508   library setup time
                                        0.0105   slack (MET)

Sign-off's figures: setup +10.5 ps at SS (+87.0 at TT, +130.2 at FF) and hold +2.1 ps at FF (``scan_in[15]``
into ``u_ahb_slave.ahb_hrdata[15]``'s scan input; +3.0 at TT, +4.9 at SS) in the functional mode; shift
setup +5,907.6 ps at SS and hold +2.1 ps at FF; 115.0 mW on the workload at TT; 456,069 um of wire (3.1:
455,746); 0 router and 0 DRC violations, 0 of 39,519 signal nets open. Mutants 27 of 30, control 20 of 20.

The rtl check's four undecided points are the next states of ``u_csr.event_count[1]`` to ``[4]``; they rest
on random cycles, not on a proof. The equiv check proves the same registers of 3.2's netlist equal to the
synthesis of the patched RTL. Why the rtl check's proof stops on them was not looked into.

In the same checkout, after the sign-off, ``make build/final/choshi_grc.def g1200-layout b12-layout``
rebuilt the final DEFs of releases 1.0, 2.1 and 3.0 in 6 min 36 s: 211ef19e, 688777a5 and 9b6f9b93, each
its release checksum, beside release 3.1's a3109115 from the sign-off's own build. Release 3.2's final DEF
is 1be1e790.

CI
--

``.ci/run`` on a clean clone of commit 1573f47 (the release commit's files with the documents and this
record), with an empty ``HOME``: 32 of 32 steps passed in 9 min 31 s. The fifth lane ran release 3.1's
checks and flow through placement and, on 3.1's placed database, the ECO stage's checks against the seven
planted tables (all failed as they must, and the committed table passed); the final database's own cases
are left to the release run.
