Releases 1.2, 2.2 and 3.4: the ports at a reset
===============================================

Releases 1.2, 2.2 and 3.4 are the block, the speed grade and the derivative with the ports' behaviour at a
reset that the Interface Specification (Resets seen at the ports) gives. The design is in the choshi_grc
Specification (Reset entry at the ports, releases 1.2, 2.2 and 3.4). This record has what the locked bench
found on the earlier RTL, the two designs that sign-off's crossing check refused, the layout fixes, and the
clean-checkout sign-offs.

.. image:: reset_entry.png

Release 1.2's final layout (``build/eco1/pnr/13_eco.png`` of the clean-checkout run): the outline, bands,
macro places and pins are release 1.0's.

The earlier RTL under the locked bench
--------------------------------------

The locked bench's monitor fails a port that is ready or valid in the cycle before the edge at which the
core reset acts, and its fabric-reset test returns ``ahb_hreadyout`` as ``ahb_hready`` through the reset.
On the RTL of commit 067915c (release 1.0's configuration, ``--only design,bench``) three runs fail::

    fail run/test=core_reset: BENCH FAIL: cycle 206: port ready while the core reset is asserted
         (lr_ready 1 el_ready 1 dr_valid 1)
    fail run/test=fabric_reset,seed=4: BENCH FAIL: HREADYOUT low while hresetn is low (test mode 1,
         access at 00000000)
    fail run/test=registers: BENCH FAIL: cycle 1651: port ready while the core reset is asserted
         (lr_ready 1 el_ready 1 dr_valid 0)

The ready and valid flip-flops were cleared only by the synchronized reset, at the edge at which it acts,
and the register slave's address phase had no reset and loaded only while ``ahb_hready`` was high, so a
cut access held ``ahb_hreadyout`` low through the reset and was performed after it.

Designs refused by the crossing check
-------------------------------------

The bench fixes the reset's timing: the internal reset is asserted after the second edge and acts at the
third. The only flip-flop that knows at the second edge that the pin fell is the synchronizer's first
stage.

First design: the ports' flip-flops loaded through a gate from the first stage, and the slave's
``ahb_hreadyout`` held high from the fabric synchronizer's two stages. The three benches passed (16-bank
with release 1.1's patch 14 of 14, grade 14 of 14, derivative 16 of 16). A trial of sign-off's crossing
check on the synthesized netlist refused it::

    fail reset/rst_n: hresetn to u_fabric_reset_sync.stage_first: stage 1 of 2
         (u_fabric_reset_sync.stage_first) must feed one flip-flop of its own clock and nothing else, and
         feeds ahb_hreadyout, u_ahb_slave.phase_valid, u_fabric_reset_sync.stage_last, rst_n to
         u_core_reset_sync.stage_first: stage 1 of 2 (u_core_reset_sync.stage_first) must feed one
         flip-flop of its own clock and nothing else, and feeds u_core_reset_sync.stage_last,
         u_drain.dr_valid, u_intake.ready_q and 1 more

A configuration of one stage is not accepted (``stages is 2 or more``), and the finding is right: a
metastable first stage could reach the port and the reset tree with different values.

Second design: each port flip-flop as the second stage of a synchronizer of its own, with the port's next
state as a gate. Refused as well, since the gate's inputs reach back into the unit's logic::

    fail reset/rst_n: rst_n to u_intake.u_ready_sync.stage_first: logic between stage 1
         (u_intake.u_ready_sync.stage_first) and u_intake.u_ready_sync.q takes lr_valid, u_csr.control[0],
         u_intake.entry_valid[0] and 125 more (a clear or an enable goes under gated_by)

Third design, kept: the ports' flip-flops are gated after them by ``port_hold``, the core synchronizer's
second stage in the functional mode, so each port is low from the cycle in which the reset is first
asserted and is still a function of two flip-flops of ``clk``. The slave holds ``ahb_hreadyout`` high
through logic from the pin, and its address-phase valid bit drops a phase taken before the reset also
while ``ahb_hready`` stays low. The crossing check passes 9 of 9 on all three final layouts. In the
fabric-reset test the slave must still hold and perform an address phase taken at the first edge after
the pin rises; a synchronous clear of the valid bit had dropped it (``read of 00000024 after the fabric
reset returned 00000000``), hence the flag that marks a phase taken while the reset is asserted.

Layouts
-------

============================= ================================= ============================================
run                           flow figures (SS setup, FF hold)  outcome
============================= ================================= ============================================
1.2, accept on ``lr_ready``   -28.3 ps, +2.1 ps                 the hold's gate on the path from
                                                                ``lr_valid`` to the line buffer's gate
                                                                enables, the block's tightest
1.2, accept on ``ready_q``    +12.8 ps, +2.1 ps                 kept; the reset clears whatever the gates
                                                                load at its edge
2.2                           +19.7 ps, +2.1 ps                 kept
3.4                           +11.4 ps, +4.1 ps                 kept
release 1.0's flow            +18.0 ps, +2.0 ps                 the frozen checks' start
============================= ================================= ============================================

The mended 16-bank netlist at 46% gives a core of 24,748 um2 against the 24,894 um2 that RTL freeze fixed,
which would move rows, macros and pins. The flow now takes the frozen core, 192.888 x 129.060 um, as a fixed
figure, as the grade already did; release 1.2's utilization is 45.64% after the scan swap.

Two of the project's own checks needed the new behaviour: the grade's drain-port checker flagged the pins
changing in the cycle in which ``dr_valid`` is held low (``drain port, outputs held without a new beat: at
179.512 ns with dr_valid 0``), a cycle the Interface Specification now names beside the reset's edge, and
the planted revision case moved bit 2's readers, which read high in revision 0x04. The grade's and the
derivative's ``constrained`` check found the new path from ``hresetn`` to ``ahb_hreadyout`` timed for setup
with its hold cut (``1 ports are timed against a clock for setup, with hold cut ... hresetn``); it is now
bounded to one fabric period like the pin's path into its synchronizer.

Sign-off
--------

Each release was signed off from a clean clone of its commit, with ``build/`` a link to an empty folder
under ``/var/cache``, by its own ``make signoff-*`` target with ``SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``, first and alone. Each ended in SIGNOFF PASS with ``signoff/pending`` empty, and
its final DEF equals the development build's.

======================== ================== ================== ==================
figure (sign-off)        1.2 (6dff75c)      2.2 (c99bb61)      3.4 (32c2eff)
======================== ================== ================== ==================
verdict                  PASS, 30 checks    PASS, 29 checks    PASS, 30 checks
run time                 26 min 49 s        28 min 32 s        42 min 52 s
setup, func, SS          +14.4 ps           +19.1 ps           +11.4 ps
hold, func, FF           +2.1 ps            +2.0 ps            +4.4 ps
drop VDD, VSS            2.09%, 2.28%       1.71%, 1.63%       1.42%, 1.97%
power, TT, workload      144.41 mW          105.96 mW          81.08 mW
placed cells             41,704             43,624             38,332
routed utilization       49.1%              50.2%              50.1%
mutants (all, control)   29/30, 19/20       29/30, 19/20       27/30, 19/20
final DEF (md5)          9be749b7           12d1d3e2           4adb0d76
======================== ================== ================== ==================

Lines from the reports::

    SIGNOFF PASS choshi_grc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS choshi_grc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS choshi_grc_b12_gated: 30 passed; not applicable: antenna, rebuilt, levels, record
    setup/func/SS 0.011368 ns (at least 0), lr_valid to u_intake.g_entry[1].u_gate.u_icg_copy7/ENA
    no_gating caught by rtl:registers: 32 of 7394 registers' next states differ from the RTL

Against releases 1.1, 2.1 and 3.3 the worst paths are the same line-port paths into the line buffer's gate
enables. Release 3.4 loses 7.3 ps of setup against 3.3 with a mean ``clk`` arrival 18.1 ps later (306.4
against 288.3 ps); the tree was not traced further. Release 2.2 gains 15.0 ps against 2.1. Power moves by
less than 1.0% in each.

CI: ``.ci/run`` on a clean clone of commit eb5545b with an empty ``HOME`` passed 50 of 50 steps in 13 min
18 s, among them release 1.2's equivalence proof at global placement, early check and floorplan check, and
the four-state power-up runs with their planted copies.

Not run or left open: the configurations of releases 1.0, 3.0 and 3.1 were built as the frozen checks'
starts but not signed off on the current sources; release 3.2's configuration needs its ECO stage, which
runs at its own commit. The mutants that survive are listed in the releases document.
