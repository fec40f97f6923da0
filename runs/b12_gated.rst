Release 3.3, choshi_grc_b12_gated: the derivative's next base-layer revision with gated register-file clocks
============================================================================================================

Release 3.3 is release 3.2's function built from RTL, with the clock of each of the 32 register-file ports
behind a gate of its own, in ``build/b12_gated``. The design is in the choshi_grc Specification (Next
base-layer revision, release 3.3). This record has the measured duties and power, the gate enables' slack,
the clock tree beside releases 3.0 and 3.1, what failed on the way, and the clean-checkout sign-off. Every
figure below is from the clean-checkout run of commit 112562e unless it names another.

.. image:: b12_gated.png

``make b12-gated-picture``, from 3.3's final DEF: macros green, logic cells grey, the 43 spare islands red
and the revision cells yellow. The outline, bands, macro places and pins are release 3.0's.

Duties and power
----------------

The clock bench counts each port's clock-enable and port-enable edges on ``test=workload`` (``make
b12-gated-duties``, group lines of ``duties.txt``)::

    duty staging_read all clock_enable 0.8411 port_enable 0.7992 cycles 63420 ports 12
    duty staging_write all clock_enable 0.4952 port_enable 0.4952 cycles 63432 ports 12
    duty list_read all clock_enable 0.5512 port_enable 0.5512 cycles 21140 ports 4
    duty list_write all clock_enable 0.5510 port_enable 0.5510 cycles 21148 ports 4

From them the register files were expected at 63.5 mW and the block at about 81.5 mW before any layout, 8.5
mW under the 90 mW goal (Specification, Duties and power estimate). Sign-off's power check on the same
workload at TT gives, beside release 3.1's final layout (md5 a3109115, rebuilt in the development folder
and judged by sign-off's power check alone):

=========================== ============ ============ ==========
group (sign-off, TT)        release 3.1  release 3.3  change
=========================== ============ ============ ==========
register files (16)         97.49 mW     63.56 mW     -33.93 mW
clock network               4.08 mW      4.18 mW      +0.10 mW
sequential cells            6.95 mW      7.04 mW      +0.09 mW
combinational cells         6.51 mW      6.68 mW      +0.17 mW
block (leakage included)    115.03 mW    81.47 mW     -33.56 mW
leakage                     2.09 mW      2.09 mW
=========================== ============ ============ ==========

Each staging macro draws 4.11 to 4.21 mW and each list-store macro 3.42 to 3.44 mW (``instances.tsv`` of
the power check). The 32 register-file gates draw 0.05 mW together.

Gate enables
------------

Setup at SS by path class (``make b12-gated-classes``), worst path of each group of gate enables:

=============================== ============= ============== ============ ===============================
class                           placed        global route   final        launched by
=============================== ============= ============== ============ ===============================
staging read gates (12)         +350.1 ps     +161.8 ps      +184.2 ps    ``u_csr.control[2]``
staging write gates (12)        +302.9 ps     +194.7 ps      +192.7 ps    ``u_bank[2].write_enable``
list store read gates (4)       +159.1 ps     +96.0 ps       +105.0 ps    ``u_intake.stage2_list[82]``
list store write gates (4)      +228.7 ps     +116.4 ps      +122.4 ps    ``u_list_store.port_line_id[6]``
ports into gate enables         none          none           none
=============================== ============= ============== ============ ===============================

Each report ends with ``ports into register-file gate enables: 0 endpoints``. The planted read gate on
``ren_in`` gives one endpoint in the class ``port dr_* -> macro gate u_staging read`` (+118.3 ps with ideal
clocks) and fails the check (``make b12-gated-classes-fault``).

The block's worst setup path is ``lr_valid`` into the intake's line-buffer gate enables, as in releases 3.0
to 3.2: -35.4 ps at global route (20 of 22 endpoints), +16.2 ps after routing and the ECO rounds in the
flow, +18.7 ps in sign-off.

Clock tree
----------

``make b12-gated-tree-report`` read the three trees from their final databases at SS:

========================================== ============== ============== ==============
figure                                     release 3.0    release 3.1    release 3.3
========================================== ============== ============== ==============
levels from the root to every register     7              7              7
tree buffers                               466            506            582
of them BUFx16f / BUFx12f / BUFx8 / BUFx4  265/88/35/78   262/75/108/61  263/49/129/141
first trunk buffer ``clkbuf_1_0_0_clk``    BUFx16f        BUFx8          BUFx16f
clock wire                                 15,195 um      15,913 um      16,702 um
mean ``clk`` arrival at the registers      281.1 ps       313.6 ps       288.3 ps
integrated clock gates                     241            241            273
========================================== ============== ============== ==============

Release 3.3's tree has 48 buffers that the earlier ones lack: the 32 buffers between the register-file gates
and their pins and the 16 tap buffers, one a register file; the BUFx4 and BUFx8 among them sit on the gated
branches. The tree stage's trunk rule (the top two levels at the root buffer) swapped no cell in 3.3, since
the tree builder put BUFx16f there itself, and the mean arrival is 7 ps from release 3.0's.

What failed on the way
----------------------

* The first full pass met setup (+18.7 ps) but held FF hold at +1.3 ps in sign-off against +2.8 ps in the
  flow, on the line port's inputs into the intake. The ECO rounds of release 3.3 repair hold to 4 ps
  instead of 2, which gave +3.5 ps in sign-off for the same setup.
* The drain-enable bench of release 3.0 failed on the gated copy: its file list lacked the tie-cell models
  of the revision wrapper, and it read ``ID`` against 0x47524301 alone. The list now carries them and the
  expected ``ID`` is an argument, release 3.0's default unchanged.
* The floorplan check's planted revision case moved bit 1, which reads high in revision 0x03, and found
  nothing to move; it now moves bit 2, which reads low in 0x01 to 0x03.
* The gate check at first took only buffers on the test-enable branch. The final netlist reaches ``scan_en``
  through a port buffer and pairs of repair inverters, so inverter pairs are taken, and an odd count fails
  (planted case ``test-enable-inverted``).
* A clean-checkout run of commit b792c3d passed with the same figures and final DEF, with one fault
  entry. The copy without the gates' function was then added as a second fault for sign-off's rtl check,
  which a faults-only trial showed catching it, and the release run was repeated on commit 112562e.
* The first clean-checkout run (commit 5efc541) stopped before sign-off: the ECO stage's in-use case named
  release 3.1's final database, which has a rule only in 3.1's own make call. The case now builds release
  3.2's layout first.

Unchecked or open: sign-off's rtl check leaves five ``u_csr.event_count`` points on random cycles (below);
the per-macro power rests on the macro's typical Liberty, as for every release.

Clean-checkout sign-off
-----------------------

A clean clone of commit 112562e, with ``build/`` a link to an empty folder under ``/var/cache`` and the
shared folder beside it, ran ``make signoff-b12-gated SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` first and
alone in 43 min 1 s. The project's checks before it all passed: the floorplan check on the placed and
final layouts (16 items, revision 0x03) with 8 planted faults, the spare list (0 in use, 645 free), the path
classes at three stages and their fault, the gate check on the final netlist and 12 planted netlists, the
GDS layers, SLVT 1,513 of 38,299 instances (3.95%), scan shift (16 chains), the four-state check, the views'
read-back and 8 view faults, the bench (13 runs) and its fault, the drain-enable bench, the clock bench (6
runs) and its 4 faults, the duties, the bumps, and release 3.2's table refused on 3.2's own final database
for 44 spare pins in use. Then::

    PASS  frozen       4 of 4 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  rtl          7 of 7 items passed, 778 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  ir           2 of 2 items passed, 957 s
    PASS  mutants      2 of 2 items passed, 1112 s
    PASS  faults       2 of 2 items passed, 878 s
    SIGNOFF PASS choshi_grc_b12_gated: 30 passed; not applicable: antenna, rebuilt, levels, record

Excerpts of ``report.json``::

    frozen   ports, pins, pin_order, outline: 0 changes each (against release 3.0's final DEF)
    equiv    registers: 7393 of 7393 registers' next states proved equal to the synthesised netlist
    equiv    macros: 2336 of 2336 macro inputs proved equal to the synthesised netlist
    rtl      registers: 7388 of 7393 registers' next states proved equal to the RTL
    rtl      note: not a full proof: 5 of 25547 compare points rest on 20000 random cycles
             (u_csr.event_count[0], u_csr.event_count[1], u_csr.event_count[2] and 2 more)
    slack    setup/func/SS 0.018741 ns, lr_valid to u_intake.g_entry[0].u_gate.u_icg_copy10/ENA
    slack    hold/func/FF 0.00351 ns, lr_data[259] to u_intake.g_entry[0].data_q[259]$_DFF_P_/D
    slack    setup/shift/SS 6.0064 ns; hold/shift/FF 0.00351 ns
    ir       drop/VDD 1.1807 % (at most 3), 8.26 mV at clkbuf_leaf_6_clk (150.93, 68.31)
    ir       drop/VSS 1.7167 % (at most 3), 12 mV at clkbuf_leaf_0_clk (69.606, 12.42)
    power    total 81.47 mW on the run test=workload, mode func, corner TT
    faults   no_refusal caught by bench:run/test=registers
    faults   no_gating caught by rtl:registers: 32 of 7393 registers' next states differ from the RTL:
             u_list_store.u_regfile[0].u_read_gate.u_icg, ... and 27 more
    mutants  27 of 30 caught (3 others proved equivalent); control 20 of 20

Sign-off's figures: setup +18.7 ps at SS (+92.4 at TT, +132.3 at FF) and hold +3.5 ps at FF (+6.2 at TT,
+11.1 at SS) in the functional mode; in the shift mode setup +6,006.4 ps at SS and hold as in the
functional mode; mean ``clk`` arrival 288.3 ps at SS, port skew 24.0 ps, clock slew 27.8 ps; 81.47 mW on the
workload at TT; 38,299 placed cells (29,954 at synthesis, 7,361 registers), 50.1% routed; 464,411 um of
wire; 0 router and 0 DRC violations (deck on 50 of 247 windows); coverage 99.57% of lines and 99.43% of
branches. The 19 recorded figures are release 3.3's rows of ``runs/signoff.csv``. ``signoff/pending`` is
empty. The final DEF's md5 is 847579a9, the same as the development build's.

The rtl check's five points are the next states of ``u_csr.event_count[0]`` to ``[4]``: the RTL counts 28
error flags as a chain of six-bit additions and synthesis builds one tree of full adders, and the check's
solver stops at 3,000 conflicts. A trial with ``patience = 4`` left the same five points. The project's
proof of the synthesis against the RTL (``make b12-gated-equiv``: EQUIVALENT, 3,987 compare points, with
reads past the vector arrays' ends taken as any value) and sign-off's equiv check cover those registers
between them.

In the same checkout the run built releases 3.0, 3.1 and 3.2 to their final DEFs (9b6f9b93, a3109115,
1be1e790), each unchanged. Afterwards ``make build/final/choshi_grc.def g1200-layout`` in the same
checkout rebuilt releases 1.0 and 2.1 in 4 min 50 s: 211ef19e and 688777a5, each unchanged. Release 3.3's
tree-stage rule and the changed path-class and ECO-check scripts therefore left every earlier final DEF as
it was.

CI: ``.ci/run`` on a clean clone of commit 887916c with an empty ``HOME`` passed 46 of 46 steps in 11 min
46 s, six lanes, among them release 3.3's fourteen steps.
