=============================
choshi_grc Verification
=============================

The top-level testbench (``tb/choshi_grc_tb.sv``) drives every port of
``choshi_grc`` from a model of the request side, the L2 return network, the
vector register file and an AHB-Lite master, and checks every drain beat,
credit and register read against the reference model
(``model/grc_model_pkg.sv``). Both follow the choshi_grc Specification and the
choshi_grc Interface Specification, not the RTL. The bench runs in the
simulator and in Verilator, which is how sign-off runs it. Every run has a
watchdog and ends with ``BENCH PASS``.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - Conflict-free lines at full rate with ``lr_valid`` held, credits
       available and ``dr_ready`` held high, then mixed traffic with random
       ``dr_ready`` and register reads throughout. Prints the three figures
       below and gives the activity for power.
   * - ``test=conflicts`` (seeds 1, 2)
     - 16 records in one bank, several records on one word, 32- and 64-bit
       mixes, back-to-back lines of two vectors on the same banks, partly
       filled and empty vectors.
   * - ``test=drain`` (seed 3)
     - ``dr_ready`` dropped for one, two and random cycles at every group,
       sparse and empty vectors, every row of every bank written alone and
       drained, a group held on the port while ``dr_ready`` stays low.
   * - ``test=errors``
     - Each error of the outcome table, each followed by traffic that must
       complete, with ``ERR`` and ``ERR_COUNT`` checked and cleared.
   * - ``test=core_reset``
     - Core reset in mid-traffic, ``lr_ready``, ``el_ready`` and
       ``dr_valid`` low from the cycle before the edge at which the reset
       acts and every port low from that edge, AHB ERROR during the reset, stale lines flushed until ``lr_idle``, a
       transfer in the first cycle after the reset ends, a vector that
       reuses the old IDs.
   * - ``test=fabric_reset`` (seed 4)
     - Fabric reset in mid-access with the core running, a read one to four
       edges after ``hresetn`` rises checked for its own data, a write whose
       address phase falls on the first edge after the rise, and a fabric
       reset during a data phase in test mode and in the functional mode with
       the bus returning ``ahb_hreadyout`` as ``ahb_hready``: HREADYOUT must
       be high while ``hresetn`` is low (from the third edge in the
       functional mode) and the cut access must not be taken up after it.
   * - ``test=registers``
     - Reset values, every access type of every register, unmapped
       addresses, the port enables of ``CTRL``, ERROR during the core reset.
   * - ``test=cases``
     - The second review's cases, two completions on one edge over eight
       spacings, a line on the edge of its own list, lists one edge before, on
       and after the credit edges, and the protocol models' scenarios. Two
       bursts of conflict-free lines close the run. The lists of a full load
       of vectors are stored first, then every line is offered back to back
       with ``lr_valid`` held, 128 full lines in list order with ``dr_ready``
       high and then partly filled lines in random order with random
       ``dr_ready``. Each line must be taken on the edge it is offered.

A local target, ``make bench-12``, runs ``test=errors`` and
``test=conflicts`` on a copy of the top with ``NUM_BANKS`` at 12, since the
bench may not override a parameter.

Results
=======

Figures from the workload in sign-off's bench check, on the frozen RTL.

============================== ========= ======== ==========================
figure                         goal      result   run
============================== ========= ======== ==========================
``bench_line_rate_pct``        100       100      ``test=workload``
``bench_write_latency_cycles`` at most 6 5        ``test=workload``
``bench_drain_cycles``         16        16       ``test=workload``
============================== ========= ======== ==========================

Sign-off's mutant check caught 29 of 30 drawn mutants and 20 of 20 in control
logic. The survivor is in ``grc_ahb_slave``: the finish condition stuck at 1
makes ``ahb_hrdata`` load while an ERROR response meets the core reset, or
while a stale acknowledge is still high after a fabric reset. The Interface
Specification leaves ``ahb_hrdata`` undefined in those cycles, so no test can
judge them, and the survivor stands.

With the two exclusions in the sign-off configuration, which cover code
that only a bank count below 16 reaches, coverage over all runs is 99.6% of
lines (456 of 458) and 99.4% of branches (169 of 170) in the clean-checkout
sign-off of commit 3317b98. The lines and the branch left are the saturation
of ``ERR_COUNT``, which is reached only after 2\ :sup:`32` error events.

The protocol models (choshi_grc Protocol Models) found no fault in the plan.
Each scenario that they showed, the counterexamples of models with a rule
removed included, is a scenario of ``test=cases``, ``test=drain`` or
``test=core_reset``.

Checks beyond sign-off
======================

============================ ====================================================
check (make target)          what it holds
============================ ====================================================
``check-floorplan``          utilization after the scan swap, outline, macros,
                             channels, pin sides, layers and the 16 chains of the
                             placed design
``xcheck``                   no control output unknown after reset, in a
                             four-state simulation of the RTL
``xcheck-power-up``          the register port from power-up with HREADY taken
                             from HREADYOUT: HREADYOUT 1 at every edge with
                             ``hresetn`` low and 16 idle edges after it, HRESP
                             0 and no request to the core from the third edge
                             in reset, then a read of ``ID`` with OKAY and
                             known data; ``xcheck-power-up-test-mode`` runs it
                             with ``test_mode`` set through the reset, with
                             HRESP 0 and no request from the first edge
``scan-shift``               every chain of the final netlist shifts, with its
                             length and inversion, in shift mode at 10 ns
``check-vt``                 SLVT share of the final netlist
``check-gds``                no shape above M7 in the GDS
``check-flow-faults``        the flow's checks after global placement
``check-faults``             each check above fails on its bad input
``views``                    the hand-off views read back in fresh sessions, with
                             their pins, layers, models, SPEF and constraints
``check-views-faults``       the views check fails on each of seven planted
                             faults in a copy of the views
============================ ====================================================

On the layouts of the first whole sign-off, of grid run 6 and of the
clean-checkout sign-off of commit 3317b98 all of them passed: 16 chains of
545 to 546 flip-flops (63 on ``hclk``) shifted without error, the SLVT share
was 2.5%, 3.0% and 3.16%, and the GDS held nothing above M7. The views check
and its seven fault cases ran on closure run 11's build of the same layout.

Release 1.1
===========

Release 1.1 is verified on a copy of the RTL, model and bench with
``eco/rtl.patch`` and ``eco/bench.patch`` applied (``make eco1-copy``). The
bench patch gives the reference model the ERROR response for offsets that
hold no register, and the bench's register accesses compare every response,
plain and pipelined, with the model. A write reaches the model only when it
is answered OKAY. The stimulus of the release 1.0 runs is unchanged, and all
nine pass on the patched copy. ``test=registers`` now expects ERROR where it
reads and writes unlisted offsets, so it fails on release 1.0's RTL (17
mismatches, each an unlisted access answered OKAY).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=unmapped``
     - A read and writes of ones and zeros at 0x2C and 0xFC and at aliases
       above 0xFF (0x12C, 0x80000FFC, 0x5A5AA52C, 0xFFFFFFFC), a read and a
       write at every unlisted offset, with ``ERR``, ``CTRL`` and the
       counters set beforehand by traffic. An unlisted access followed by a
       listed one whose address phase is in the second ERROR cycle, and the
       reverse, for every mix of reads and writes, then a chain of nine. An
       unlisted read and write during a core reset. Unlisted reads 0 to 3
       edges and writes 0 and 1 edge after ``hresetn`` rises. After each
       step every register reads what the model says, and every ERROR has
       its two-cycle shape.

On release 1.0's RTL ``test=unmapped`` fails with 143 mismatches (124 plain
accesses, 13 pipelined and the 6 after the fabric reset, all answered OKAY),
and the register values stay as release 1.0 specifies. The sign-off of
release 1.1 also plants the refusal's removal in its copy as a fault, which
the bench catches. In the sign-off run on the ECO's layout the bench passed
its ten runs with the same three workload figures (100, 5, 16), coverage was
99.6% of lines and 99.4% of branches, and the mutant check caught 29 of 30.
The survivor is release 1.0's, with its reason unchanged, since the new tests
do not judge ``ahb_hrdata`` outside a completed read either.

Known gaps of the new tests: the core-reset step cannot fail on release 1.0,
which already refuses every access in a core reset. That no request reaches
the core is seen only through the registers, so a slave that passed the
request on and still answered ERROR would pass, because the core ignores
unlisted offsets. Not covered are a core reset that begins during the
response to an unlisted access, an unlisted access in the synchronizer
window as the core reset ends, a fabric reset in the middle of an unlisted access, and an
unlisted access in a test-mode fabric reset. ``test=unmapped`` runs at 16
banks only.

Release 2.0
===========

The speed grade choshi_grc_1200 is verified on a copy of release 1.1's RTL,
model and bench with the grade's drain and intake units over it
(``make g1200-copy``). Release 1.1's bench, its reference model and the bench
patch judge it unchanged, at the grade's 833 ps. Its ten runs pass with the
same workload figures as release 1.x (line rate 100%, write latency 5
cycles, drain 16 cycles), and ``test=registers`` and ``test=drain`` cover the
drain enable's trap of the speed grade review (SG-3).

In the grade's sign-off from a clean checkout of commit 2ec3992, with both
benches below as extra benches, coverage was 99.6% of lines and 99.4% of
branches, and the mutant check caught 29 of 30 mutants, 20 of 20 in control
logic. The survivor is release 1.x's in ``grc_ahb_slave`` (see Not checked in
the integration notes).

Two benches of the grade's own check what release 1.1's bench does not.
Sign-off runs both as extra benches in its coverage and mutant checks, and
``make g1200-benches`` runs them with the simulator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bench
     - What it checks
   * - ``drain_port_tb``
     - Runs release 1.1's bench unchanged (``test=drain``, ``test=registers``,
       ``test=core_reset``, ``test=fabric_reset``) and checks the drain
       port at every ``clk`` edge from its pins alone. A beat is held until
       it is accepted. At 16 banks the data, element-valid bits, vector and
       group change only with a new beat, through a core reset too. No new
       beat appears while ``CTRL`` holds the drain disabled, counted from the
       rise of ``ahb_hreadyout`` that ends the write. While ``dr_ready`` is
       high and the drain enabled, group *g* + 1 follows group *g* in the
       next cycle.
   * - ``counter_clear_tb``
     - Streams lines that have no element list, so that one is accepted in
       every cycle, clears ``LINES`` with a write at varied phases of
       ``clk`` against ``hclk``, and reads it back once the lines have
       stopped. The count must lie between the lines accepted after the
       write's address phase and those accepted after ``ahb_hreadyout`` rose
       at its end, since the clear is performed before the acknowledge
       returns. Two seeds.

Each bench is seen to fail on a planted fault that release 1.1's bench
passes in all ten runs (``make g1200-bench-faults``). The drain-port bench
fails on a drain whose macros read during the core reset, which changes the
pins with no beat on the port. The counter bench fails on the mutant that
sign-off's mutant check drew in the register block on the grade's RTL and
that no other bench caught: with the acknowledge term stuck at 1, the core
repeats an access while the request stands, and a clearing write also drops
the line accepted just after the response.

Known gaps: the drain-port bench cannot see a disable that takes effect late
but before ``ahb_hreadyout`` rises, or a change within a cycle, and only
``test=registers`` clears the drain enable. The counter bench catches the
repeated access by one line at the first edge after the response, so a round
whose edge coincides with that rise cannot tell. The 12-bank copy of the
grade's drain keeps release 1.x's structure and was run with two runs only
(``test=errors``, ``test=conflicts`` with seed 5).

Release 2.1
===========

Release 2.1 changes no function, so release 1.1's bench, the grade's two
benches and their faults judge it as they judge release 2.0. A gate stuck
open leaves the function unchanged, so neither these benches nor a mutant of
an enable can see it. One more bench and one netlist check cover the gated
clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it checks
   * - ``macro_clock_tb``
     - Runs release 1.1's bench unchanged (``test=workload``,
       ``test=drain``, ``test=core_reset``, ``test=registers``) with a
       checker bound to each port of every register-file macro. At every
       ``clk`` edge the port's clock must rise exactly when its enable, as
       it stands before the edge, or ``scan_en`` is high, and a rise at any
       other time fails. The bench fails unless 16 staging and 4 list-store
       macros were bound and every port group saw both enabled and gated-off
       edges. The checker is bound to the macro's module, so the same bench
       runs on sign-off's flat netlist in the mutant check.
   * - gate-path check
     - Reads a netlist and requires each ``rclk`` and ``wclk`` to be reached
       through buffers only from a clock gate that drives no other macro pin
       and whose enable is the same signal as that macro's ``ren_in`` or
       ``wen_in`` (through buffers and inverter pairs, which timing repair
       puts on either branch). ``make g1200-gate-check`` runs it on the
       synthesized netlist in CI, and ``make signoff-1200`` on the final
       netlist.

In release 2.1's sign-off from a clean checkout of commit 17d19eb, with the
three grade benches as extra benches, coverage was 99.6% of lines and 99.4%
of branches, and the mutant check caught 29 of 30 mutants, 20 of 20 in
control logic, with release 1.x's survivor in ``grc_ahb_slave`` left.

The bench fails on a planted fault that ties one read gate's enable high,
which release 1.1's bench passes in all four runs (``make
g1200-bench-faults``). The gate-path check fails on four netlist cases
(``make g1200-gate-check-faults``): a pin on ``clk`` itself, a read gate
enabled by the write enable, a gate behind one inverter, and a pin on
another macro's gate. A fifth case with buffers on both clock and enable
branches must pass.

Known gaps: every run of release 1.1's bench holds ``scan_en`` at 0, so the
test enable's part of each gate is not exercised. The bench compares each
clock with the macro's own enable, so an enable that is high in more cycles
than needed passes, and only the measured duty would show it. Pulse width
and falling edges are not checked.

Derivative choshi_grc_b12
=========================

The 12-bank derivative choshi_grc_b12 has release 1.1's function with
``NUM_BANKS`` at 12 and a drain unit of its own. It is verified on a copy
made by ``make b12-copy``: release 1.1's RTL, model and bench, the bench
patch ``b12/bench.patch``, the derivative's drain and a top whose
``NUM_BANKS`` defaults to 12. The bench reads ``CONFIG`` (0x0005160C) and
takes 22 rows a vector and 5 vectors in flight from it.

Release 1.1's bench at 12 banks
-------------------------------

Nine of release 1.1's ten runs pass on the derivative unchanged.
``test=drain`` (seed 3) fails with one mismatch::

   BENCH FAIL: held beat shows valid 0 vector 2 group 1 lanes f85f, expected group 1 lanes 455f

The step that holds a beat lets group 0 be taken and then keeps ``dr_ready``
low for 12 edges, and it expects group 1 on the port at each of them. Below
16 banks a group is read in two passes and a beat comes every second cycle,
so at the first edge after group 0 is taken group 1 has had only its first
pass. ``dr_valid`` is low there, and the pins show part of the group's lanes,
which the Interface Specification (Drain) leaves undefined while
``dr_valid`` is low. The design follows the specification, and the check
was too strict below 16 banks.

Bench changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Held beat: below 16 banks the first edge after group 0 is taken may
       show ``dr_valid`` low. Each of the other 11 edges must show group 1
       with its lanes, as before.
     - A group takes two reads below 16 banks. At 16 banks the check is
       unchanged.
   * - ``test=workload`` prints ``line_accept_pct`` and
       ``drain_period_cycles``.
     - Goals of the derivative's sign-off that the existing figures cannot
       judge.
   * - The reference model keeps the edge at which each vector completed.
     - The period figure counts a pair of vectors only when the second was
       complete in time.
   * - New run ``test=drain_disable`` with its check in the monitor.
     - Release 1.1's bench checks a cleared drain enable only from the end
       of the AHB response, several cycles after the write is performed.
   * - A vector whose drain the new run stops is left out of the check of
       16 or 31 cycles per vector.
     - The stop lengthens that vector's drain by design.

The stimulus of the ten existing runs is unchanged.

Figures
-------

``line_accept_pct`` is the number of lines taken (``lr_valid`` and
``lr_ready`` high at an edge) in the workload's 1200 measured cycles, as a
percentage of the measured cycles in which ``lr_valid`` was high. It is
rounded down, so it reads 100 only when every offered line was taken. The
measured cycles are in the first phase of the workload, with conflict-free
lines and ``dr_ready`` high.

``drain_period_cycles`` is the largest number of cycles from the edge that
takes group 0 of one vector to the edge that takes group 0 of the next. A
pair counts only when both first beats fall in the workload's measured
phase, ``dr_ready`` was high and the drain enabled throughout, and the
second vector was complete (its last write, or its closing list) before the
edge that took group 15 of the first. The run fails when no pair counts. A
drain that idles *k* cycles between vectors reads 32 + *k* at 12 banks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Goal at 12 banks
     - 12 banks
     - 16 banks
   * - ``bench_line_accept_pct``
     - at least 100
     - 100
     - 100
   * - ``bench_line_rate_pct``
     - at least 68
     - 72
     - 100
   * - ``bench_write_latency_cycles``
     - at most 6
     - 5
     - 5
   * - ``bench_drain_cycles``
     - at most 32
     - 31
     - 16
   * - ``bench_drain_period_cycles``
     - at most 32
     - 32
     - 16

The 16-bank column is release 1.1's RTL under the patched bench.

Drain disable
-------------

``test=drain_disable`` drains full vectors with ``dr_ready`` high and writes
0 to ``CTRL`` during each, then writes 0x7 20 cycles after that write's
response. Every enable clears at one edge *W*, the edge at which the write
is performed in the core, so the bench places *W* from the pins:
``lr_ready`` and ``el_ready`` must both fall at *W* + 1. From that edge until
they rise again ``dr_valid`` must stay low, except for a beat that was
already on the port and not yet accepted. Once the enables return, the
vector must drain all 16 groups, each checked by the reference model.

*W* is counted from the edge that takes group 0. The rounds cover one write
ahead of the drain and every edge from -1 (the edge that loads group 0) to
the edge that takes group 14, which is edge 28 at 12 banks and edge 14 at 16
banks. At 12 banks an even edge takes a beat and loads the first pass of the
next group, and an odd edge completes its second pass. The write reaches the
core on an ``hclk`` edge, so its delay varies with the phase of ``hclk``.
Each attempt idles one cycle longer to move that phase and aims with the
delay that the round before it measured. The run fails if an edge is never
reached. It takes 59 rounds at 12 banks and 28 at 16 banks.

White-box checks
----------------

Three checkers in ``tests/b12/b12_checks.sv`` are bound by module into the
drain unit and into every bank. ``b12_checks_tb`` runs the derivative's bench
unchanged under them and ends with ``BENCH PASS`` only when the bench passed,
every checker was bound (one drain unit, as many banks as ``NUM_BANKS``) and
none failed. Every run of ``make b12-bench`` and ``make b12-bench-16`` and the
drain-enable bench carry them. They are not part of sign-off's own function
checks, whose mutant and gate-level runs simulate a flat netlist in which the
drain unit and the banks are no longer modules, so ``make signoff-b12`` runs
them ahead of the command, and CI runs them in the derivative's lane.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Checker
     - What it requires
   * - drain enable
     - Sampled as each ``clk`` edge triggers. Once the core-domain drain
       enable has been sampled low at an edge, the port after that edge may
       show ``dr_valid`` high only for the beat that was valid and not taken
       before it, with its data, element-valid bits, vector and group
       unchanged. Its counts (enable falls by ``dr_ready``, falls while a
       beat was half loaded or held, ``dr_ready`` changes while disabled)
       are printed at the end of each run.
   * - staging rows
     - No bank writes a row at or above the capacity times the rows per
       vector (110 at 12 banks, 128 at 16, where it cannot fire).
   * - idle clears
     - While no clear is issued, the second-pass clear address still names
       the last group taken. In each bank whose second-pass rows lie in
       groups 1 to 14 only (banks 4 to 11 at 12 banks, none at 16), that
       row must then hold no set element-valid bit, so that a clear issued
       there in error would change nothing.

The last two are the conditions under which sign-off's two surviving
12-bank mutants differ from the design (Sign-off's function checks, below).
In every run of the derivative's bench at 12 banks they held: the highest
row written was 109 in the runs that fill all five vectors, and the idle
clears were judged in 300 to 12,376 cycles a run. Banks 0 to 3 are left out
of the idle-clear check because group 15's second-pass elements (252 to 255)
lie there, and a vector ID that is freed after group 15 refills those rows
while the clear address still names them.

Each checker was seen to fail on a planted fault that ``make
b12-check-faults`` and ``make b12-bench-fault`` run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Planted fault
     - First failure
   * - List store without the capacity refusal (``capacity_ok`` and the
       accepting read forced true for IDs 5 to 7), ``test=errors``
     - ``staging rows: write to row 114 at 1476.671 ns, past row 109 of
       vector ID 4``
   * - Drain whose clear group resets to 1 instead of 0, ``test=errors``
     - ``idle clear: bank 5 row 2 (vector 0 group 1, second pass) holds a
       set element-valid bit at 204.980 ns with no clear issued``. The
       bench's own checks pass on this copy.
   * - Release 1.1's drain, ``test=drain_disable`` under the checkers
     - ``drain enable: new beat of vector 1 group 0 at 325.877 ns, with the
       drain enable low since the edge at 324.968 ns``

Drain-enable bench
------------------

``drain_enable_tb`` (``tests/b12``) drives the block directly, with the
checkers bound, and clears the drain enable at chosen moments of a vector's
drain. Each round completes one vector (one to three lists of up to one
record a bank, random slots, offsets and sizes, and their lines) by sending
its last line, writes 0x3 (the drain enable alone) or 0x0 (all three enables)
to ``CTRL``, keeps the block disabled for a while, now and then writes the
other clearing value as well, and writes 0x7. Around the write ``dr_ready``
is held high, held low, toggled every cycle or random. The edge at which the
enable falls is taken from the drain-enable checker's count, and each fall is
binned by its offset from the edge that would have shown the vector's first
beat. With ``dr_ready`` high every offset from 3 edges before the first beat
to 4 after the last (34 at 12 banks, 19 at 16) must be hit for each write
kind, and every write kind and ``dr_ready`` mode needs 8 rounds at least.

The bench checks that each vector drains exactly once, groups 0 to 15 in
order, with its vector ID, element-valid bits and the data of every valid
lane, that ``vd_valid`` follows group 15, that line credits return in order,
that a held beat keeps its pins, that no new beat appears between the fall
and the enabling write, and that the block ends idle with ``ERR`` clear,
``VECTORS`` equal to the vectors drained and ``CTRL`` at 0x7. It fails unless
the checker counted one fall for each clearing write, saw falls with
``dr_ready`` high and low, with a beat held and (below 16 banks) with a
half-loaded beat, and saw ``dr_ready`` change while disabled. ``make
b12-drain-enable`` runs seeds 1 and 2 at 12 banks and on release 1.1's RTL
at 16 banks.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Run
     - Falls
     - ``dr_ready`` high / low at the fall
     - Half-loaded beat
     - Beat held
     - ``dr_ready`` changes while disabled
     - Vectors drained
     - Result
   * - 12 banks, seed 1
     - 337
     - 236 / 101
     - 116
     - 59
     - 3,240
     - 381
     - pass
   * - 12 banks, seed 2
     - 339
     - 235 / 104
     - 127
     - 64
     - 3,156
     - 381
     - pass
   * - 16 banks, seed 1
     - 248
     - 175 / 73
     - 0
     - 54
     - 2,696
     - 278
     - pass
   * - 16 banks, seed 2
     - 233
     - 159 / 74
     - 0
     - 66
     - 1,916
     - 264
     - pass

On release 1.1's drain at 12 banks (``make b12-bench-fault``) the bench fails
with 113 mismatches and as many checker failures, the first being
``drain enable: new beat of vector 3 group 8 at 367.691 ns, with the drain
enable low since the edge at 366.782 ns``. The same runs pass in Verilator.

Vector IDs 5 to 7
-----------------

``make b12-xcheck-refused`` runs the four-state check (``tests/xcheck_tb.sv``
with ``+refused_ids``) on the derivative's RTL at 12 banks. After the usual
reset, register reads and one vector, it clears ``ERR`` and ``ERR_COUNT``,
offers six lists (vector IDs 5, 6 and 7, each once without and once with
``el_last``, 12 records in distinct banks) and after each a line for its line
ID. From then on, besides the control outputs, it requires the completion
unit's vector states, listed and written counts, drain queue count and
pointers and busy count to stay known at every ``clk`` edge, and then reads
``ERR`` 0x9 (bits 0 and 3), ``ERR_COUNT`` 12 and ``OCCUPANCY`` 0. It passes.
On the planted list store without the refusal it fails with 117 unknown
samples of the drain queue and wrong ``ERR`` and ``ERR_COUNT`` values, which
``make b12-check-faults`` requires. The reasoning behind the pass is in the
Specification (Derivative choshi_grc_b12, Vector IDs above the capacity).
Without ``+refused_ids`` the check runs as before.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make b12-bench``
     - The derivative's copy at 12 banks. ``test=workload``,
       ``test=conflicts`` (seeds 1, 2), ``test=drain`` (seed 3),
       ``test=errors``, ``test=core_reset``, ``test=fabric_reset`` (seed 4),
       ``test=registers``, ``test=cases``, ``test=unmapped`` and
       ``test=drain_disable`` end with ``BENCH PASS``. The same eleven runs
       pass in Verilator.
   * - ``make b12-bench-16``
     - Release 1.1's RTL at 16 banks under release 1.1's bench and under the
       patched bench. All ten runs pass under both, and the ten logs are
       equal once the two new figure lines are taken out.
       ``test=drain_disable`` passes.
   * - ``make b12-bench-fault``
     - Release 1.1's drain in a copy of the derivative's. ``test=drain_disable``
       fails with 30 mismatches, 27 of them a beat after the clearing write,
       the first being
       ``cycle 359: drain beat of vector 1 group 0 after CTRL cleared the drain enable at edge 357``.
   * - ``make b12-bench-compare-fault``
     - The log comparison fails on a copy of the patched logs in which the
       workload's ``drain_cycles`` line was changed.

Release 1.1's drain lets a beat follow one edge after a write that lands on
the edge where a group's first pass loads. A run of the same bench that
printed each round's edge showed every round with its write on an even edge
failing (27 rounds) and every round on an odd edge passing. The fault run
also reports edges 1, 10 and 23 as never reached, because the extra beats
move the edge that takes group 0.

The figures and the held-beat check were also run once on copies of the
derivative with small changes at the top level, outside the project:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result of ``test=workload`` or ``test=drain``
   * - The port idles two more cycles after each vector's last beat
     - ``drain_period_cycles`` 34, with ``line_rate_pct`` 68,
       ``drain_cycles`` 31 and ``line_accept_pct`` 100, so only the period
       goal fails
   * - ``lr_ready`` is held low in one cycle of 64
     - ``line_accept_pct`` 97, with ``line_rate_pct`` still 72
   * - ``dr_valid`` is held low for three edges after each group 0 is taken
     - ``test=drain`` fails with
       ``held beat shows valid 0 vector 2 group 1 lanes 455f, expected group 1 lanes 455f``

A bench edit that lets no pair count made ``test=workload`` fail with
``no vector was complete before the last beat of the one ahead, so the drain
period was not measured``.

Sign-off's function checks
--------------------------

Sign-off of the first full pass and release 3.0's sign-off from a clean
checkout of commit b9d6931 (``make signoff-b12``, the same layout) each ran
the bench on the patched copy (15 items), RTL coverage, mutants and
gate-level simulation, with the same results. Line coverage was 99.57% (465 of 467) and branch coverage 99.43%
(173 of 174); the uncovered lines are the saturation of ``ERR_COUNT`` in
``grc_csr``, which release 1.x's bench does not reach either. The mutant
check caught 27 of 30 (90%, bar 85%) with 2 more proved equivalent, and 20 of
20 control mutants. Three survived:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test catches it
   * - ``grc_ahb_slave``: the finish condition stuck at 1
     - Release 1.x's survivor: ``ahb_hrdata`` then loads only in cycles in
       which the Interface Specification leaves it undefined.
   * - ``grc_bank`` (bank 0): the write term of bitmap group 7's enable
       stuck at 0
     - The mutant differs from the design only at a write to rows 112 to
       127. At 12 banks the rows of the five vectors are 0 to 109 (5 x 22),
       and lists for vector IDs 5 to 7 are refused (Specification, Vector IDs
       above the capacity), so no test was found that kills it. The staging
       rows checker requires that no write reaches row 110 or above, and it
       held in every run of the derivative's bench. Not proved.
   * - ``grc_drain``: ``clear_valid`` inverted where it clears a second-pass
       row in bank 7
     - The mutated term clears, in every cycle without a clear, the
       second-pass row of the last group taken, which holds an element that
       has already drained. That vector ID returns only after group 15 is
       taken, and group 15 has no second-pass element in bank 7 (elements
       252 to 255 lie in banks 0 to 3); a core reset sets the group to 0,
       which has none either. By this reading no input makes the extra clear
       land on a set bit, so no test was found that kills it. The idle-clear
       checker requires exactly that of banks 4 to 11, and it held in every
       run of the derivative's bench. Not proved.

Known gaps
----------

The drain-enable checker and bench close the gaps of ``test=drain_disable``
(edge placed from the port enables, all three enables only, ``dr_ready``
high). What is left: the bench keeps one vector complete at a time, so no
queue of complete vectors waits through a disable, and it has no empty
vectors, conflict lines, double writes, error paths or resets in a round.
Its own no-new-beat check ends where the enabling write is issued, not
where it is performed, and the checker covers the rest of the window. The latency
from the write to the fall is only reported (8 to 11 edges). The white-box
checkers run in the simulator's bench runs, not in sign-off's mutant and
gate-level runs, and the two surviving 12-bank mutants stay survivors there
(the checks show that the conditions did not arise in these runs, not that
they cannot). The
four-state run for vector IDs 5 to 7 offers each ID with one line ID
pattern and one record layout.

``drain_period_cycles`` does not time a vector that completes after the last
beat of the one ahead, because the latency from completion to the first
beat is not specified. In trial runs 89 pairs counted at 12 banks and 88 at
16 banks, and the bench does not print that number. ``line_accept_pct`` is
measured with conflict-free lines only. The held-beat check does not judge
the pins at the first edge below 16 banks, since they are undefined there.

Releases 3.1 and 3.2 of the derivative
======================================

Release 3.1
-----------

Release 3.1's function is release 3.0's, with ``ID[7:0]`` taken from the
revision cells. The derivative's bench runs on its copy unchanged, under the
derivative's white-box checkers (``make b12-spares-bench``): all 11 runs
pass, the register test reading ``ID`` as 0x47524301 through the tie cells.
The project's own runs take the two tie cells from models in
``b12_spares/cells``; sign-off's bench, mutant and gate-level runs take the
kit's cells, and its rtl and equiv checks prove the final netlist against
the RTL with the cells' Liberty view. Sign-off's function checks on 3.1 are
those of the derivative: bench, coverage and mutants at 12 banks.

The spare cells have no function until a change uses them. What the
floorplan check reads of them (count, mix, reach, ties, the revision value,
and that nothing moved, resized or reconnected them since they were placed)
is in the choshi_grc Specification (Spare cells and revision cells), and
each of its five items has a planted fault in ``make
b12-spares-check-faults``: an island taken out, a spare cell resized, one
of another threshold, the strip's two islands taken out, a spare input on a
logic net, a spare cell no longer FIXED, bit 1's reader moved to its
tie-high (the value then reads 0x03), and a revision cell taken out.

Release 3.2 (on RTL)
--------------------

Release 3.2's bench patch adds ``test=read_only`` and makes the bench's
model of refused accesses take the write bit (Interface Specification,
Releases 3.1 and 3.2 of the derivative). The test counts each of its cases
and fails if one never ran; a run at seed 1 covers refused writes to ``ID``
(12), ``OCCUPANCY`` (10) and ``CONFIG`` (11) as bytes, halfwords and words,
at other repeats of the map and with the low address bits set; reads of the
three (21, 7 of ``OCCUPANCY`` while it is not 0); a ``CTRL`` read taken in a
refusal's second cycle (3), refused writes back to back, refused writes
followed at once by writes of ``CTRL``, ``ERR`` and a counter; 104 cycles of
the bus parked on HTRANS IDLE at 0x00 with HWRITE high, and 80 on other
idle transfers; 333 accesses after a refusal; the first access after a
fabric reset (12) and after a core reset (6), and 30 accesses during a core
reset. After every refusal every register is read back and must be as
before.

It passes on the patched copy at 12 banks with the derivative's runs (``make
b12-eco1-bench``, seeds 1 and 2 for the new test), also in Verilator. It
fails on 3.1's RTL and on four planted copies of 3.2's RTL (``make
b12-eco1-bench-fault``): without the refusal, and with a refusal term that is
taken without an access, taken outside IDLE, or reaches the state but not the
request (review finding ME-1). Sign-off's lock, design, bench and mutant
checks on release 3.2's configuration, with the planted copy without the
refusal as its fault, are in the run record of release 3.1. The bench patch is
now one of the locked limits (sign-off's lock check, 13 locked files).

Known gaps: the read-only test makes the first write after a core reset four
``hclk`` cycles after the release, where a refused write and a write still in
the core's reset get the same response, so that case cannot tell the two
apart (the reads at the same point do). That no request reaches the core on a
refusal is judged only by the registers' values. The test's cases do not
depend on the seed beyond data and line IDs. The ECO's gate-level change is
only a draft here (the run record of release 3.1); its netlist ran under this bench from
the cell models and is proved equal to a synthesis of the patched RTL, but not
yet to the RTL itself.

Release 3.2 (on the layout)
---------------------------

On release 3.2's layout (the clean-checkout sign-off run of commit 1aa0cb0).
The ECO stage and the targets named here run at that commit, since later
layouts no longer start from release 3.1's database:

* sign-off's gate simulation of the final netlist under 3.2's locked bench
  (24 of 24 items) and its bench, coverage and mutant checks on the patched
  copy (bench 16 of 16; mutants 27 of 30, control 20 of 20);
* sign-off's equiv check: the ECO's final netlist against the synthesis of
  the patched RTL, whose register names match 3.1's, 7,361 of 7,361
  registers, 1,096 outputs and 2,336 macro inputs proved equal, no point
  undecided;
* sign-off's rtl check of the final netlist against the patched RTL: passed,
  but not a full proof. 4 of 25,515 compare points, the next states of
  ``u_csr.event_count[1]`` to ``[4]``, stay undecided and rest on 20,000
  random cycles (64 runs, 0 differences). Their cause was not looked into in
  this release; the equiv check above proves those registers against the
  synthesis of the patched RTL;
* the planted tables of ``tests/cases/b12_eco1_table``: seven fail the ECO
  stage's checks on 3.1's final database with the message each names
  (``make b12-eco1-apply-faults``), one fails the floorplan check on 3.2's final layout (``make
  b12-eco1-check-table-faults``) and one the draft's equivalence (``make
  b12-eco1-equiv-faults``: NOT-EQUIVALENT);
* the mask comparison with its planted M7 shape (``make
  b12-eco1-masks-fault``).

Known gaps: the stage's check for a spare already in use in the database
(an input off its tie net or an output on a net) has no planted case of its
own, since every spare is free in 3.1's database; the planted case
``used_twice`` catches a spare that two rows of the table take. The
project's own equivalence job of a netlist against the patched RTL ends
undecided on the derivative (INCONCLUSIVE) and is never counted as a pass.

Release 3.3 (the gated revision)
--------------------------------

Release 3.3's copy runs the locked bench with the locked patches of releases
1.1, 3.0 and 3.2 and its own patch for ``ID`` 0x47524303, under the
derivative's white-box checkers (``make b12-gated-bench``, 13 of 13 runs),
and the drain-enable bench with the expected ``ID`` as an argument (``make
b12-gated-drain-enable``, seeds 1 and 2). The copy without the refusal fails
the read-only test (``make b12-gated-bench-fault``, and sign-off's fault
check). The drain is release 3.0's with one more output, so its tests run
unchanged.

The clock bench (``tests/b12_gated/macro_clock_tb.sv``) wraps the locked
bench and binds a checker into every register-file wrapper, 32 ports in
all. At every ``clk`` edge it fails if a port enable is high while that
port's clock enable is low, if a macro clock rises without its clock enable
or ``scan_en``, or if an enabled access gets no clock edge. The run
``test=registers,scan_cycles=400`` holds ``scan_en`` high for 400 edges, in
which all 32 clocks must rise at every edge. Its planted faults each fail
with their own message (``make b12-gated-clock-faults``):

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Fault
     - Run
     - Message
   * - every read gate held open
     - ``test=registers``
     - ``rclk rose with read_clock_enable low``
   * - staging read clock enable of one arm only
     - ``test=drain,seed=3``
     - ``ren_in high with read_clock_enable low``
   * - write gates' test enable tied low
     - scan case
     - ``wclk did not rise ... with scan_en high``
   * - copy without the refusal
     - ``test=read_only,seed=1``
     - the locked bench's ``read_only refused write``

A gate held open leaves the function at the ports unchanged, so no bench run
of sign-off sees it. Sign-off's fault check plants the copy with every gate
enable tied high, and its rtl check then finds the 32 gate latches of the
final netlist different from the RTL (fault ``no_gating``).

The gate check (``scripts/check_macro_gates.py`` with release 3.3's options)
finds each of the 32 macro clock pins behind a gate of its own, reached
through buffers only, whose enable is that port's clock enable, whose test
enable is ``scan_en`` and whose clock input is on the tree of ``clk``. It
passes on the synthesized and final netlists, and 11 planted netlists fail
it while a buffered one passes (``make b12-gated-gate-check-faults``).

The project's equivalence job proves release 3.3's synthesis equal to its
RTL (``make b12-gated-equiv``: EQUIVALENT, 3,987 compare points) with the
reference's reads past the end of the five-entry vector arrays taken as any
value, and a netlist with one XOR changed to XNOR is found NOT-EQUIVALENT.
Sign-off's rtl check still leaves the next states of ``u_csr.event_count[0]``
to ``[4]`` on 20,000 random cycles: the RTL's chain of 28 six-bit additions
and the netlist's full-adder tree share no inner points, and the check's
solver stops at 3,000 conflicts. A run of that check with ``patience = 4``
in a trial configuration left the same five points. The project's proof of
the synthesis against the RTL and sign-off's equiv check of the final
netlist against the synthesis prove those registers between them.

Release 3.2's ECO stage check now has a planted case of its own for spares
already in use: release 3.2's committed table against 3.2's own final
database must be refused for spares in use (``make b12-eco1-apply-in-use``,
run in the release run of 3.3 at commit 112562e, which builds that
database).

Releases 1.2, 2.2 and 3.4 (reset entry)
=======================================

The locked bench's monitor fails a port that is ready or valid in the cycle
before the edge at which the core reset acts, and its fabric-reset test runs
the bus with HREADY returning HREADYOUT through the reset in both modes. On
the RTL before the mend three runs fail (``test=core_reset``,
``test=registers`` and ``test=fabric_reset``, run record of releases 1.2,
2.2 and 3.4). On the mended RTL the bench passes 14 of 14 runs for release
1.2 and for the grade and 16 of 16 for release 3.4, and in the release
sign-offs gate simulation, coverage and mutants pass with it. The grade's
three benches, its planted faults, the derivative's checkers, clock bench and
their faults pass as well. The grade's drain-port checker skips the sample of
the cycle in which ``dr_valid`` is held low, as it skips the reset's edge.

The project's four-state bench adds two power-up runs with HREADY taken from
HREADYOUT (``make xcheck-power-up`` and ``make xcheck-power-up-test-mode``).
Three planted copies fail them: the slave without the pin's term in
``ahb_hreadyout`` and without the clear of a cut phase, both synchronizers
ignoring the pin in test mode, and the fabric synchronizer alone doing so
(``make check-faults``).

Sign-off's mutant draw leaves two of 30 changes uncaught on releases 1.2 and
2.2. The register slave's ``finish`` stuck at 1 loads ``ahb_hrdata`` in
every cycle, which the Interface Specification leaves undefined outside the
cycle that ends a read, so no bench can see it. The fabric synchronizer's
bypass ignoring the pin in test mode changes nothing at the ports in the
locked bench, since the pin itself holds ``ahb_hreadyout`` high and the
state machine leaves an unknown state for idle at the next edge; the
test-mode power-up run catches it on a planted copy through the request to
the core.

Not run
=======

No test checks behaviour across a power-up without reset, since every
output is judged only after reset has acted. Gate-level simulation runs in
sign-off without delays, so no timing-annotated simulation was run.
