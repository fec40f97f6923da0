============================
choshi_grc Design Review
============================

The plan was reviewed against the requirements before any design work. Each
finding below came with a failing case, and the design carries every fix. A
second review of the fixed plan raised five more cases, listed after the
first. Four of them led to fixes, and the fifth (R2-5) does not hold for the
design as built.

In the last column, ``test=NAME`` is a run of the top-level testbench. The
physical runs are the placement run, the floorplan check in CI, the early
sign-off (``signoff --early``) in CI, the full sign-off run, and bench-12, a
short testbench run with ``NUM_BANKS`` at 12.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - DR-1
     - With ``dr_ready`` registered at its pin, the edge that takes group 0
       sees only the previous cycle's ready, so group 0 is sent twice or
       dropped when ready dips, and a vector takes 32 cycles.
     - high
     - ``dr_ready`` is used unregistered within its 450 ps budget for the
       output clock-gate enables, the staging read enables and the group
       counter. The macros' held read data is the second entry behind the
       output register.
     - ``test=workload`` (16 cycles per vector with ``dr_ready`` high),
       ``test=drain`` (ready dropped for one, two and random
       cycles at every group)
   * - DR-2
     - Element-valid bits cleared at the staging read reach the pins already
       cleared when ``dr_ready`` is low for a cycle, so written elements are
       marked invalid.
     - medium
     - The output register takes the bitmap bits when it loads, and a
       group's bits are cleared when its beat is accepted.
     - ``test=drain``, ``dr_elem_valid`` of every beat
       compared with the model
   * - DR-3
     - Grant registers alone at edge 3 read the next line's offset, size and
       row from the list register, so line B's words land in line A's slots.
     - medium
     - The pass registers carry per bank the granted row, offset and size,
       and the line's vector ID, line ID, last-pass flag and data.
     - ``test=conflicts``, back-to-back lines sharing banks with different
       offsets and sizes
   * - DR-4
     - Below 16 banks eight vectors need more than 128 rows (144 at 15
       banks), and ``dr_group`` cannot number the groups.
     - medium
     - Rows per vector and vector capacity are derived from ``NUM_BANKS``. A
       list at or above the capacity is dropped with ``ERR[3]``. Each group
       is read in two passes, so a vector drains in 32 cycles.
     - bench-12 (``NUM_BANKS`` 12), elaboration at 12
   * - DR-5
     - A dropped list leaves its line waiting indefinitely, so ``lr_ready``
       stays low, and a dropped list's ``el_last`` leaves its vector open.
     - high
     - A line waits for its list only across the one-cycle list write and
       is otherwise discarded with ``ERR[0]``. A list dropped for a busy
       line ID still opens and closes its vector. An empty list is legal.
     - ``test=errors``, every error followed by traffic that must complete
   * - DR-6
     - After a core reset alone, L2 still holds a response for line 37,
       which meets the new list for line 37 and writes old data into a new
       vector without a flag.
     - high
     - The flush state with ``lr_idle`` (second review, R2-1) replaces the
       plan's rule that the return network be empty at release.
     - ``test=core_reset``, ``test=cases``
   * - DR-7
     - Synchronous resets behind clock gates get no clock edge while the
       functional enables are low, so bitmaps, list-valid bits and counts
       survive a reset.
     - medium
     - The clock-gate enable of each register group with a reset value
       includes the reset.
     - ``test=core_reset``, reset with state non-zero, then a full vector
       without error
   * - DR-8
     - A one-cycle fabric reset clears the request and the acknowledge
       synchronizer while the core's acknowledge is high, so the next read
       returns the previous read's data.
     - medium
     - The fabric side raises a request only while the synchronized
       acknowledge is low, and that synchronizer has no reset. Each reset is
       held for at least 8 cycles of its clock.
     - ``test=fabric_reset``, a read in the first cycle after the reset
       checked for its own data
   * - DR-9
     - ``lr_ready`` and ``el_ready`` stay high for up to three cycles after
       ``rst_n`` falls, so the plan's wording of reset entry was wrong.
     - low
     - The specification states entry at the third edge, drops all
       transfers accepted until then, and holds all ready and valid outputs low
       from that edge.
     - ``test=core_reset``, no transfer accepted while the reset is
       asserted
   * - DR-10
     - The macro's Liberty already charges about 5.9 mW per macro, so adding
       the assumed 3 and 4 mW counts each twice, and the staging-row drop
       reaches 3.8% with pad feeds and 10% with point feeds.
     - high
     - No macro power is added. Each bump feeds the M7 strap points under a
       16 um pad, and the grid over the staging row is sized from the
       sign-off figure.
     - full sign-off run, IR drop with the workload's activity and a run
       record with the drop map
   * - DR-11
     - 46% of the trial area gives about 187 x 125 um, not 205 x 137 um, so
       the bands and staging channels did not fit as drawn.
     - medium
     - The outline comes from the trial synthesis area, and the band heights
       and channel widths from the outline, before RTL freeze.
     - placement run with the trial area, floorplan check in CI
   * - DR-12
     - Cells in staging channels of 7 to 9 um get no tap within 30 um, and
       each macro input needs about 50 ps of hold delay, some 3,000 inputs
       in all.
     - medium
     - The channels carry routing only under hard placement blockages. The
       macros' clock pins are tapped about 60 ps ahead of the launching
       flip-flops.
     - ``signoff --early`` in CI (tap rule), full sign-off run (hold at the
       fast corner, hold buffers counted in the run record)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R2-1
     - After a core reset, a stale line that arrives after its line ID's new
       list is written into the new vector without a flag.
     - high
     - After release the block is in a flush state. ``lr_ready`` is high,
       every line is discarded and counted in ``FLUSHED``, and ``el_ready``
       is low until a registered ``lr_idle`` is seen high.
     - ``test=core_reset``, ``test=cases``
   * - R2-2
     - An empty list that closes a vector is dropped because its unused
       ``el_line_id`` matches a line ID with a valid list, so the vector
       never closes.
     - high
     - An empty list ignores ``el_line_id``. It only opens a free vector and
       closes it with ``el_last``. A vector closed with nothing listed
       drains 16 beats with no valid element.
     - ``test=cases``, ``test=errors``
   * - R2-3
     - A vector completed by a write and another completed by ``el_last`` in
       the same cycle meet a queue that takes one entry, so one vector is
       never drained.
     - high
     - The drain queue takes up to two entries a cycle, the vector completed
       by the write first, and never queues one vector twice.
     - ``test=cases``
   * - R2-4
     - An AHB address phase in the cycles after ``hresetn`` rises, while the
       internal reset is still asserted, is lost, so the master sees the
       transfer end with no access done.
     - medium
     - The address-phase registers have no reset and load whenever
       ``ahb_hready`` is 1. A phase captured during the internal reset keeps
       HREADYOUT low until the reset ends and is then performed.
     - ``test=fabric_reset``, ``test=cases``
   * - R2-5
     - A two-entry line buffer cannot take one line per cycle, so
       ``lr_ready`` falls while conflict-free lines arrive back to back and
       the line rate stays below one a cycle.
     - high
     - None, the case is wrong for the design as built. A conflict-free line
       takes one pass and leaves its buffer entry at the list read, one edge
       after it is taken, so the buffer fills only while the resolver replays
       a line with bank conflicts. Lines offered back to back from stored
       lists were each taken on the edge they were offered, 128 full lines
       in 128 cycles and then about 110 partly filled lines at the same rate,
       with ``lr_ready`` never low.
     - ``test=cases``, bursts of conflict-free lines each taken on the edge
       it is offered, ``test=workload`` (line rate)

Speed grade review
==================

The plan for the 1.2 GHz speed grade choshi_grc_1200 was reviewed against the
requirements, the grade's limits and the project as built. Each finding came
with a failing case, and the grade carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - SG-1
     - A second output register of 1,040 flip-flops and as many multiplexers
       adds about 545 um\ :sup:`2`, 48.0% utilization in release 1.0's
       outline. The floorplan, which derives the core from the netlist at
       0.46, would give a larger die that breaks the frozen pins. Forcing
       release 1.0's die fails the floorplan check instead, and the drain
       band rises above the 0.62 placement density.
     - high
     - No second wide register. The pins are a multiplexer of the output
       register and the macros' held read data, with the select from a
       flip-flop. The outline, rows, macro positions and pin map are release
       1.0's fixed figures, and the grade's utilization is computed from its
       own netlist and judged against 46%.
     - floorplan check on the grade's netlist (46.44%), placement trial of
       the drain band (30.7% of its free rows), sign-off's frozen check on
       ports, pins, pin order and outline against release 1.0's final DEF
       (no change in the clean-checkout sign-off of commit 2ec3992), the die
       area goal
   * - SG-2
     - Built with release 1.0's settings, the grade writes release 1.0's
       synthesis and layout folders, which release 1.1 starts from and both
       frozen checks compare with. The block settings that both release 1.x
       configurations share fix the functional mode to the 909 ps
       constraints and cannot be overridden. Parameters added in ``rtl/``
       would change the RTL that release 1.1's ECO rebuilds from.
     - medium
     - The grade is built beside release 1.x, with its own build folder,
       settings, constraints per mode and sign-off configuration. The modes
       left the shared settings. ``rtl/``, ``tb/`` and the model are
       unchanged, release 1.0's scripts take the grade's folders through
       variables with release 1.0's defaults, and the grade's changed units
       are whole files in ``grade1200/rtl``.
     - one clean checkout running the sign-offs of release 1.0, release 1.1
       and the grade in turn, with release 1.0's final DEF at its earlier
       checksum (commit 2ec3992: SIGNOFF PASS on all three, md5 211ef19e)
   * - SG-3
     - With two output entries loaded from registered state, the step of
       ``test=registers`` that disables the drain with a beat on the port
       fails: after ``dr_ready`` takes group 0 the select moves to group 1
       and a new beat appears while the drain is disabled. Gating
       ``dr_valid`` alone changes the pins while ``dr_valid`` is low.
     - medium
     - The select moves, and the macros read a new group, only while the
       drain enable is set. On re-enable the select advances to the loaded
       entry.
     - ``test=registers`` and ``test=drain`` of release 1.1's bench on the
       grade's RTL, and the grade's ``drain_port_tb``, which checks at every
       edge that no new beat appears while the drain is disabled and that
       the pins change only with a new beat

Power recovery review
=====================

The plan for release 2.1, which gates the register files' clocks, was
reviewed against the requirements, the grade's limits and the project as
built. Two findings came from that review and two more from release 2.0 as
it landed and from a clean-checkout run of its sign-off target. Release 2.1
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - PR-1
     - A macro clock pin is 25.4 fF with 2 um of wire. The wrapper's ICGx1
       drives it in about 182 ps with a 362 ps transition at SS, over the
       library's 320 ps, on all 40 gates, and nothing in the flow resizes it.
       The class from the staging macros to the ``dr_*`` pins would fall
       from +74.6 ps to about -117 ps.
     - high
     - Each gated pin is a net of its own, driven by a macro clock buffer
       (BUFx8) beside the pin that the gate beside it feeds.
     - sign-off's electrical check at SS, the path classes at global route
       (macro to ``dr_*`` +74.4 ps against release 2.0's +74.6 ps)
   * - PR-2
     - The tree stage disconnects both clock pins of every macro and hangs
       both on one ungated tap buffer. On release 2.1's netlist that strips
       all 40 gates, so the macro power stays at 132.6 mW and equivalence
       fails on the macro clock pins, which CI and the RTL benches cannot
       see.
     - high
     - The tree stage keeps each pin on its gate, takes the gate out of the
       tree instead, applies the tap rule to the gates' clock input through
       one buffer by the tap, and buffers after the gate. It acts only where
       a gate drives a macro pin alone.
     - the gate-path check on the synthesized netlist in CI and on the final
       netlist in ``make signoff-1200``, with its fault cases; sign-off's
       equivalence and power goal; release 1.0's final DEF at its checksum in
       the clean-checkout run
   * - PR-3
     - From a clean checkout, ``make signoff-1200`` alone ran every check and
       failed the frozen check, because release 1.0's final DEF, which it
       compares with, was never built.
     - medium
     - The grade's sign-off target builds release 1.0's final DEF first.
     - ``make signoff-1200`` as the first run of a clean checkout
   * - PR-4
     - Release 2.0's worst setup path, +7.8 ps, is ``rst_n`` into its
       synchronizer 24 um away. The bound ``set_max_delay
       -ignore_clock_latency 833`` drops the capture latency but keeps the
       reference register's 328 ps in the input delay, so the wire was held
       to about 63 ps instead of what the pin needs.
     - medium
     - The Specification states what each reset pin needs (Reset pins). Each
       pin has one ``set_max_delay`` of one period to its synchronizer's
       first stage with both latencies counted, and its hold cut.
     - sign-off's slack, constrained and exceptions checks (``rst_n`` +255.2
       ps on release 2.0's layout); the path classes on the final layout

Review of the 12-bank derivative
================================

The plan for choshi_grc_b12, release 1.1's function at 12 banks in an outline
of its own, was reviewed against the requirements, the derivative's draft
limits and the project as built, by reading and arithmetic. Five findings came
from that review and one from running release 1.0's bench at 12 banks, which
the project had run with two tests only. The derivative carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - B12-0
     - Release 1.0's bench at 12 banks fails ``test=drain`` (seed 3) with
       "held beat shows valid 0 vector 2 group 1 lanes f85f, expected group
       1 lanes 455f". The check expects the next beat at the first edge
       after a taken beat with ``dr_ready`` low, but below 16 banks the next
       group needs its second read pass first, and the pins are undefined
       while ``dr_valid`` is low.
     - medium
     - The derivative's bench patch lets that first edge show ``dr_valid``
       low below 16 banks only and requires group 1 with its lanes at every
       later edge. The locked bench is unchanged.
     - ``make b12-bench`` (11 runs at 12 banks pass, under the white-box
       checkers) and ``make b12-bench-16`` (release 1.1's RTL gives release
       1.1's bench's logs apart from the two new figure lines), both in the
       release run of commit b9d6931; the locked bench's failure and its
       cause in the Verification document
   * - B12-1
     - With ``dr_data`` in lane order, bank *b* feeds lanes at both ends of
       the north edge, so all 768 read-bus bits cross every cut through the
       middle of the north region, against about 670 east-west tracks.
     - high
     - Banks stand in group order (0, 4, 8 / 1, 5, 9 / 2, 6, 10 / 3, 7, 11)
       and each lane group's pins stand above its banks. The floorplan
       derives the groups from the netlist.
     - the global route of the first full pass in group order beside one of
       the same netlist in lane order (``make b12-lane-order``): 45 tracks
       against 879 over the adjusted capacity, and 555 against 617 mm of
       wire; 0 router and 0 DRC violations in release 3.0's sign-off (the
       same layout)
   * - B12-2
     - Release 1.0's bump origin gives VDD 12 sites and VSS 6 on this die,
       which the bump script refuses. Equal counts come only with 8 sites a
       rail in two rows, and one rail then has no pad above the staging
       row's lower edge.
     - medium
     - Origin (28, 24) um: VDD rows at 24 and 74 um, VSS at 49 and 99 um. The
       drain band's height (17.1 um) centres the staging row between 74 and
       99, the list macros stand 12 um up and M7 is denser (2.16 um) for the
       far sides. The integration notes state the origin.
     - the grid solve on the trial (``make b12-grid``: VDD 15.7 mV, VSS
       20.1 mV at 118.8 mW); sign-off's ``ir`` in release 3.0's clean
       checkout run (VDD 1.61%, VSS 2.39% at 115.2 mW)
   * - B12-3
     - Release 1.1's drain at 12 banks completes a half-loaded beat whatever
       the drain enable is, so a ``CTRL`` write that clears the enable where
       pass 0 loads is followed by ``dr_valid`` one edge later.
     - medium
     - The derivative's own ``grc_drain.sv`` takes the drain enable into that
       term. The grade's 12-bank copy keeps the fault, and its known limits
       say so.
     - ``test=drain_disable`` and the drain-enable bench, with the
       drain-enable checker bound to the drain unit, pass on the derivative
       and at 16 banks; all three fail on release 1.1's drain at 12 banks
       (``make b12-bench-fault``), in the release run and in CI
   * - B12-4
     - The goals cannot catch a slow drain: a drain that idles two cycles a
       vector still prints a line rate of 68 and a drain of 31.
     - medium
     - The bench patch prints ``drain_period_cycles``, with a locked goal of
       at most 32.
     - sign-off's goals on the derivative (period 32 in release 3.0's
       sign-off); a copy whose port idles two cycles after each vector read
       34
   * - B12-5
     - The bench patch defines a figure that a locked goal judges
       (``line_accept_pct``) and changes a check of the locked bench, but is
       not locked itself.
     - medium
     - The patch is written and run in the derivative's first pass and joins
       the lock before closure.
     - sign-off's lock check with the patch locked (0 of 10 locked files
       missing or changed, in release 3.0's sign-off and in CI)

Review of the spare-cell base and the metal-only ECO
====================================================

The plan for release 3.1 (spare-cell islands and revision cells in the
derivative) and release 3.2 (a change in metal alone on 3.1's layout) was
reviewed against the requirements, the two levels' draft limits and the
project as built, by reading and arithmetic. Three findings came from that
review. The design carries every fix. The make targets of the table that
build or check release 3.2's ECO run at its sign-off commit 1aa0cb0.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - ME-1
     - A refusal term built from ``phase_write`` and the address bits alone
       fails three ways. Taken without an access, the bus parked on HTRANS
       IDLE at 0x00 with HWRITE high gets ERROR on an idle cycle and the
       state cycles through the error states. Taken outside IDLE, ERROR_SECOND
       turns into ERROR_FIRST while the refused write is still the registered
       phase, so a read of ``CTRL`` taken back to back gets ERROR. Reaching
       the state but not the request, it leaves the request high and every
       later access waits with HREADYOUT low until a fabric reset.
     - high
     - The term is IDLE, ``phase_valid``, ``phase_write``, the address decode
       and the fabric reset low, and it reaches every register that the
       existing refusal reaches (``state[1]``, ``state[0]``, and ``request``,
       which keeps its value). The ECO's draft maps it on 3.1's own
       synthesized netlist.
     - release 3.2's read-only test (``make b12-eco1-bench``), which fails on
       3.1's RTL and on three planted copies of 3.2's RTL, one for each case
       (``make b12-eco1-bench-fault``); the draft applied to 3.1's
       synthesized netlist and checked for equivalence with the patched RTL
       (``make b12-eco1-draft-equiv``); on release 3.2's layout, sign-off's
       gate simulation of the final netlist under 3.2's bench and its
       equivalence check against the synthesis of the patched RTL.
   * - ME-2
     - A NOR4 and a three-input AND are not in the island mix, the kit's NOR4
       cells are barred by the dont-use list, and the phase registers give an
       inverted output only, so the change takes more cells than one island
       holds and a goal drawn from "about six gates" would be too low.
     - medium
     - Islands of 15 allowed spare cells and two tie cells (Specification,
       Spare cells and revision cells); the change is mapped onto the islands
       nearest the register port, and its counts come from the mapped table.
     - the floorplan check's items islands, spare_mix, spare_reach and
       spare_ties on the placed and final layouts of 3.1, each with a planted
       fault (``make b12-spares-check-faults``); the draft's table and counts
       (``make b12-eco1-draft``); sign-off's frozen check and goals on release
       3.2 (no cell added, removed, moved or resized, 38 nets rerouted).
   * - ME-3
     - A dont_touch spare flip-flop stops the tree builder; made at the
       floorplan, the scan swap turns it into a scan cell and the stitch stops
       on its tied clock; the chain check counts it as a flip-flop on no
       chain. Used later, it adds a clock-tree sink.
     - medium
     - The spare flip-flop is FIXED and not dont_touch, its clock pin is tied
       low, it is made after the scan swap and the stitch and the chain check
       leave it out by name. A change that uses it lists the new sink under
       the frozen table's except.
     - the flow's tree and stitch stages on 3.1; the floorplan check's scan
       item (43 spare flip-flops left out by name) and the shift of every
       chain through 3.1's final netlist (``make scan-shift``); the flow
       check's constraints item, which takes only the spare flip-flops'
       clock pins as unclocked; release 3.2 uses no spare flip-flop, and
       sign-off's frozen check keeps 3.2's clock tree with no except.

Review of the metal-only ECO on the routed database
===================================================

Once release 3.1 was signed off with the ECO's draft, the application of the
table to 3.1's routed database was reviewed against the plan, the draft, the
RTL patch, 3.1's run record and flow, and release 1.1's ECO stage, by reading
alone. Four findings came from that review. The make targets of its table
that build or check the ECO run at release 3.2's sign-off commit 1aa0cb0. The plan now also holds M6, V6
and M7 (the upper grid and the long routes), so that a revision of the part
orders masks up to M5 and V5 only. The design carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - ME-4
     - Release 3.1 marks every spare logic gate, every island tie net and the
       16 revision output nets dont_touch, so the database refuses the table's
       first row (``spare_15_nand3`` pin A off its tie net) and the revision
       rows. On 3.2's final layout the floorplan check's spare and revision
       items would also fail, since 14 spares are no longer tied and the
       revision reads 0x02.
     - high
     - The ECO stage clears dont_touch on exactly the table's cells and nets
       (14 cells, 8 nets), applies the table and sets the flags again. For
       3.2 the floorplan check takes the table: its cells in use with its
       connections, every other spare tied and open, and revision 0x02.
     - the ECO stage on 3.1's final database (``make b12-eco1-layout``); the
       floorplan check on 3.2's final layout (``make b12-eco1-check-final``)
       and its planted row, the request's data pin left on its old net
       (``make b12-eco1-check-table-faults``).
   * - ME-5
     - Nothing keeps the changed nets off M6 and M7, which are the router's
       cheapest layers, and an existing changed net with an M6 or M7 segment
       in 3.1 loses it when its wire is destroyed. Lowering the top layer on
       a routed database stops at the old guides.
     - high
     - The changed nets are routed in a session of their own, read from the
       patched DEF, in which every other net's wiring is held as special
       wiring and M5 is the top routing layer; their wiring is spliced into
       the patched DEF, and the GDS is streamed with the LEFs given in full
       so that the signal vias stay. The stage lists the M6, V6 and M7 shapes
       of the existing changed nets first (there are none in 3.1) and stops
       if it finds one.
     - sign-off's frozen check with the layers M6, V6 and M7; the layer-by-
       layer comparison of 3.1's and 3.2's GDS (``make b12-eco1-masks``,
       with a planted M7 shape in ``make b12-eco1-masks-fault``).
   * - ME-6
     - A detailed route of the whole database can rip up neighbouring nets in
       its repair windows, clock nets among them, and the incremental global
       route also reroutes nets that cross overflowed cells. The goal allows
       exactly the table's 38 nets, and a moved clock wire shifts latency
       against +2.1 ps of hold at FF with no hold buffer allowed.
     - high
     - The held-net routing of ME-5, so that no other net is routed at all.
       Sign-off's frozen check and goals run alone on the ECO's DEF before
       the whole sign-off, and the run record lists every net whose wiring
       changed.
     - sign-off's frozen check (``clock_tree``, ``layers``) and goals
       (``nets_rerouted`` at most 38), alone and in the whole run; hold at FF
       in both modes in sign-off's slack check.
   * - ME-7
     - Applied before the incremental global route starts, the table's 14 new
       nets are not recorded as edited, get no guides, and stay unrouted or
       fail in detailed routing.
     - medium
     - The stage starts the incremental global route, applies the table,
       destroys the changed nets' wires and ends the incremental route, in
       that order, before the changed nets are routed.
     - sign-off's routing check (no open, no short) on 3.2.

Review of the derivative's next base-layer revision (release 3.3)
=================================================================

The plan of release 3.3 was read against the requirements before any RTL was
written. Two findings came from that reading, and two gaps of release 2.1's
checks are closed in the same release. The design carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - G3-1
     - The derivative's drain forms the staging read enable after ``dr_ready``
       arrives. Gating ``rclk`` by that enable moves the capture from
       ``ren_in``, which leads the flip-flops by about 60 ps, to the gate's
       enable, which is checked about 135 ps ahead. With the port's 450 ps
       budget about 230 ps are left from the pin to twelve gates, some 65 ps
       short, and a gate check that asks only for ``ren_in`` would not see it.
     - serious
     - The wrapper takes a clock enable beside ``ren`` and ``wen``. The
       staging read gates open on ``read_clock_enable``, the OR of both arms'
       read issue, formed from registers alone and high whenever either arm
       could read, and ``ren_in`` stays the exact enable. The write and list
       gates open on their port enables, which the path report shows to be
       register-only.
     - the clock bench's rule that no port enable is high while its clock
       enable is low, with a planted clock enable of one arm only
       (``make b12-gated-clock-bench b12-gated-clock-faults``); the gate check
       on the synthesized and final netlists, with the staging read gate on
       ``ren_in`` as a planted netlist (``make b12-gated-gate-check
       b12-gated-gate-check-faults``); the path classes at placement, global
       route and on the final layout, whose class of ports into register-file
       gate enables must stay empty, with a planted read gate on ``ren_in``
       (``make b12-gated-classes b12-gated-classes-fault``).
   * - G3-2
     - The power estimate took the list store's duty as 0.6, below the line
       rate. Every accepted line takes one list write and one list read, so
       both duties are at least the accepted line rate.
     - minor
     - The estimate takes the line rate for both list duties and is corrected
       from the duties that the clock bench measures before layout, with the
       margin to the 90 mW goal that they leave.
     - the clock bench's duty counts on ``test=workload``
       (``make b12-gated-duties``) in the Specification's power estimate;
       sign-off's ``power_mw`` goal.
   * - G3-3
     - Release 2.1's gate check did not look at a gate's test enable or at
       where its clock input comes from, so a gate on a tied test enable or
       clocked from another gate's output would pass.
     - medium
     - The gate check also finds ``scan_en`` on every register-file gate's
       test enable, through buffers or inverter pairs, and the tree of
       ``clk`` on its clock input, through buffers only.
     - ``make b12-gated-gate-check`` on the synthesized and final netlists,
       with planted netlists for a tied, a foreign and an inverted test
       enable and for a clock from another gate, from logic and inverted
       (``make b12-gated-gate-check-faults``).
   * - G3-4
     - Release 2.1's clock bench never drove ``scan_en`` high, so a gate whose
       test enable does not open it was not seen in simulation.
     - medium
     - The clock bench has a case with ``scan_en`` high in which every one of
       the 32 macro clocks must run at every edge.
     - the scan case of ``make b12-gated-clock-bench``.
