=============================
choshi_grc Integration Notes
=============================

choshi_grc is delivered as a flat hard block for one vector core, routed on
the seven-layer ASAP7 stack (M1 to M7). Its line response and element-list
ports are on the south edge, the drain port on the north edge, and the
credits, registers, clocks, resets and scan ports on the west edge. The east
edge has no pins. The ports and registers are specified in the choshi_grc
Interface Specification, and the floorplan and power grid in the choshi_grc
Specification.

Pins
====

The pin map is that of the final layout of closure run 11, on a die of
197.208 x 133.380 um. Each position is a pin centre along its edge, measured
from the die's lower-left corner, so it is an x coordinate on the north and
south edges and a y coordinate on the west edge. Every signal pin lies on the
die edge, and the supplies have none there (see Power).

.. list-table::
   :header-rows: 1
   :widths: 9 51 8 8 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge (um)
   * - north
     - ``dr_data``
     - 1,024
     - M5
     - 2.268 to 194.940
   * - north
     - ``dr_elem_valid``, ``dr_group``, ``dr_ready``, ``dr_valid``,
       ``dr_vector_id``
     - 25
     - M3
     - 8.181 to 189.009
   * - south
     - ``lr_data``
     - 512
     - M5
     - 2.364 to 194.844
   * - south
     - ``lr_idle``, ``lr_line_id``, ``lr_ready``, ``lr_valid``
     - 10
     - M3
     - 40.977 to 45.189
   * - south
     - ``el_last``, ``el_line_id``, ``el_ready``, ``el_rec_index``,
       ``el_rec_offset``, ``el_rec_size``, ``el_rec_valid``, ``el_valid``,
       ``el_vector_id``
     - 237
     - M3
     - 45.657 to 156.249
   * - west
     - ``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hrdata``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``,
       ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``
     - 113
     - M4
     - 2.412 to 57.612
   * - west
     - ``hclk``, ``hresetn``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``, ``clk``, ``rst_n``
     - 38
     - M4
     - 58.092 to 76.332
   * - west
     - ``lf_line_id``, ``lf_valid``, ``vd_valid``, ``vd_vector_id``
     - 12
     - M4
     - 76.812 to 82.236
   * - east
     - none
     - 0
     -
     -

The north edge has 1,049 pins, the south edge 759 and the west edge 163,
1,971 in all. On the north and south edges the M3 control pins lie within
the span of the M5 data pins. ``hclk`` is at y = 58.092 um and ``clk`` at
y = 75.852 um. The west pins all lie below the staging row, which starts at
y = 83.568 um.

Port budgets
============

The chip's requirements fix the budgets of the line response port (590 ps
each way), the element-list inputs (400 ps), the drain outputs (450 ps) and
the AHB-Lite port (1.0 ns each way on ``hclk``). The block's plan set the
others below, and the surrounding logic must meet them as well. All budgets
count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Mode
     - Budget
   * - ``el_ready``
     - functional
     - 400 ps output delay
   * - ``dr_ready``
     - functional
     - 450 ps input delay
   * - ``lf_valid``, ``lf_line_id``, ``vd_valid``, ``vd_vector_id``
     - functional
     - 400 ps output delay
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``,
       ``hresetn``
     - functional
     - 450 ps each way
   * - every port
     - shift
     - 3.0 ns each way
   * - every input
     - every mode
     - driven by BUFx4_ASAP7_75t_R
   * - every output
     - every mode
     - 5 fF load

Every port also has a minimum delay of 0 from the same mean arrival, in both
modes. The block's hold checks therefore assume that no input changes before
the mean clock arrival, and they hold each output only until that arrival.
``scan_in[15]``, ``scan_out[15]``, ``hresetn`` and the AHB-Lite port count
from the mean arrival of ``hclk``, and every other port from that of
``clk``.

``dr_ready`` is used inside the block without a register, so it must reach
the pin within its budget in each cycle, including the first cycle of a
beat. ``lr_data`` and ``lr_line_id`` go straight into flip-flops beside their
pins and ``lr_ready`` comes from one (held low by the core reset's
synchronizer), because the L2 return network's repeaters use 65% of the
period.

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and asynchronous at the pins, and each is synchronized inside by
two flip-flops on its clock. Each must be held low for at least 8 cycles
of that clock with that clock running, since the synchronizer samples the
pin and the flip-flops are reset synchronously. The core reset takes effect
at the third ``clk`` edge after ``rst_n`` falls. ``lr_ready``, ``el_ready``
and ``dr_valid`` are low from the cycle before that edge, so the line, list
and drain ports accept nothing at that edge or after it until the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 16 16 16

   * - Reset
     - Clock
     - Resets
     - Held low
     - Takes effect
     - Ends
   * - ``rst_n``
     - ``clk``
     - core domain (line, list and drain ports, credits, register file)
     - at least 8 ``clk`` cycles, ``clk`` running
     - third ``clk`` edge after the fall
     - third ``clk`` edge after the rise, then the flush until ``lr_idle``
       is seen high
   * - ``hresetn``
     - ``hclk``
     - fabric domain (AHB-Lite transfer state machine and request)
     - at least 8 ``hclk`` cycles, ``hclk`` running
     - third ``hclk`` edge after the fall
     - third ``hclk`` edge after the rise

Either reset may be applied alone. Since the pins are asynchronous, each may
change at any point of its clock's cycle. Its wire is bounded to one period
of its clock (909 ps and 2.5 ns) and has no hold check.

The request side of the core must be reset together with this block's core
domain, because the line-free and vector-done credits of everything in flight
are lost.

``lr_idle`` must be high only while L2 and the return network hold no
response for this core and no request from it that will still produce one.
After a core reset the block accepts and discards all lines until it sees
``lr_idle`` high, and only then accepts element lists. The return network may
therefore still hold responses when ``rst_n`` is released, but ``lr_idle``
must not rise while a response for this core can still arrive, because a
stale line that arrives after the flush meets the new lists and is written
into a new vector without a flag. ``lr_idle`` may stay high in normal
operation, where the block ignores it.

While ``hresetn`` is low the masters must present idle transfers, as AHB-Lite
requires. AHB-Lite requires every slave to drive HREADYOUT high during reset,
and this block drives ``ahb_hreadyout`` high from the fall of ``hresetn`` to
its rise, whatever ``ahb_hready`` does. A bus that returns the block's own
``ahb_hreadyout`` as ``ahb_hready`` (a single slave, or the multiplexor
selecting this block) therefore needs nothing else. The pin holds
``ahb_hreadyout`` high through logic, so it goes high at the fall of
``hresetn`` and not at an ``hclk`` edge. An access whose data phase the reset
interrupts ends with ``ahb_hreadyout`` high and no meaningful response, though
it may already have taken effect in the core, and it is not performed after
the reset. An access whose address phase comes in the few ``hclk`` cycles
after ``hresetn`` rises is held and performed once the internal reset has
ended. While the core domain is in reset each access gets an ERROR response
and has no effect, so software that resets the core alone must retry or wait.

Clocks
======

``clk`` runs at 1.1 GHz (909 ps) and ``hclk`` at 400 MHz (2.5 ns), with no
phase relation between them. Both enter on the west edge. In shift mode both
run at 100 MHz (10 ns).

The insertion delays below are those of the final report of closure run 11,
on its extracted layout, from each clock pin to the clock pins of the
registers on a rising edge. The skew is the latest sink less the earliest.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - Clock
     - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Skew (ps)
   * - ``clk``
     - slow
     - 170.86
     - 339.77
     - 168.90
   * - ``clk``
     - fast
     - 103.29
     - 205.45
     - 102.16
   * - ``hclk``
     - slow
     - 70.66
     - 83.84
     - 13.18
   * - ``hclk``
     - fast
     - 38.72
     - 46.44
     - 7.72

The earliest sinks of ``clk`` are the clock pins of the register files, which
are clocked ahead of the flip-flops that launch into them. Most of the skew
of ``clk`` is that intended lead, not an imbalance between flip-flops, and
the latest sink is a flip-flop. With the 27 ps setup uncertainty added and
the common path removed, the final report gives a setup skew of 177.75 ps
(slow) and 122.25 ps (fast) for ``clk``, each between a flip-flop and a
register file, and 31.66 ps and 30.14 ps for ``hclk``.

The final report's mean arrival of ``clk`` over the flip-flops is 292.2 ps
at the slow corner and 175.2 ps at the fast corner. Sign-off's clock check
in the clean-checkout sign-off of commit 3317b98, on the same layout, measured the mean arrivals
below. At the slow corner the 2,400 registers of ``clk`` on port paths lay
within 19.3 ps of the mean (window 45.45 ps) and the 50 of ``hclk`` within
0.5 ps (window 125 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Slow, SS (ps)
     - Typical, TT (ps)
     - Fast, FF (ps)
   * - ``clk``
     - 292.2
     - 216.3
     - 175.3
   * - ``hclk``
     - 77.3
     - 54.7
     - 42.7

The timing models carry the insertion delay in their arcs and give each
clock pin its ``min_clock_tree_path`` and ``max_clock_tree_path``. A chip that
balances its clock tree against the block by hand should take the mean
arrival as the block's insertion delay, because every port budget counts
from it.

Power
=====

The block's supply pins are its M7 straps of VDD and VSS. Its grid was
designed and checked for bumps placed directly over the block, each rail on
a 50 um square pitch with VSS offset from VDD by 25 um in x and in y. The
block must be placed on the chip's bump grid so that a VDD bump lies at
(12, 8) um from the block's lower-left corner. The VDD sites are then at
(12 + 50 *i*, 8 + 50 *j*) um and the VSS sites at (37 + 50 *i*, 33 + 50 *j*)
um. Every site whose pad centre lies on or inside the block's edge feeds it,
at the points of its net's M7 straps under a 16 um pad. On the 197.2 by
133.4 um outline this gives each rail 12 sites in four columns and three
rows, with a row of VDD bumps at y = 108 um across the staging row and rows
of VSS bumps at y = 83 and 133 um on either side of it. A chip whose bumps
are sparser, smaller or placed otherwise must check the block's grid again.

The static IR drop inside the block is at most 3% of the supply on each rail,
from its M7 pins at those feed points to each cell and macro, at the typical
corner with the workload's activity. The drops of the levels add, so the
chip's budget for each rail must leave these 3% to the block, and the bumps,
package and any chip-level grid above the block must share the rest.

The drop was computed with the power that the register files' own Liberty
charges, with no power added for them. That Liberty charges 1.345 pJ on each
edge of each of the two clock pins whatever the traffic, since those pins are
not gated. In the clean-checkout sign-off of commit 3317b98, at the typical corner with the
workload's activity, each macro drew 6.07 to 6.10 mW, of which 5.92 mW is
internal and 0.13 mW leakage. The twenty drew 121.7 mW of the block's
144.2 mW, against the 64 mW that the requirements assume at 3 mW per staging
macro and 4 mW per element-list macro. The chip's supply budget for the
block must take the sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macro
     - Assumed (mW)
     - Release sign-off run (mW)
   * - ``u_staging.u_regfile[0]``
     - 3
     - 6.085
   * - ``u_staging.u_regfile[1]``
     - 3
     - 6.084
   * - ``u_staging.u_regfile[2]``
     - 3
     - 6.086
   * - ``u_staging.u_regfile[3]``
     - 3
     - 6.088
   * - ``u_staging.u_regfile[4]``
     - 3
     - 6.085
   * - ``u_staging.u_regfile[5]``
     - 3
     - 6.086
   * - ``u_staging.u_regfile[6]``
     - 3
     - 6.086
   * - ``u_staging.u_regfile[7]``
     - 3
     - 6.087
   * - ``u_staging.u_regfile[8]``
     - 3
     - 6.086
   * - ``u_staging.u_regfile[9]``
     - 3
     - 6.086
   * - ``u_staging.u_regfile[10]``
     - 3
     - 6.089
   * - ``u_staging.u_regfile[11]``
     - 3
     - 6.086
   * - ``u_staging.u_regfile[12]``
     - 3
     - 6.086
   * - ``u_staging.u_regfile[13]``
     - 3
     - 6.084
   * - ``u_staging.u_regfile[14]``
     - 3
     - 6.085
   * - ``u_staging.u_regfile[15]``
     - 3
     - 6.084
   * - ``u_list_store.u_regfile[0]``
     - 4
     - 6.084
   * - ``u_list_store.u_regfile[1]``
     - 4
     - 6.098
   * - ``u_list_store.u_regfile[2]``
     - 4
     - 6.089
   * - ``u_list_store.u_regfile[3]``
     - 4
     - 6.073
   * - 16 staging macros
     - 48
     - 97.4
   * - 4 element-list macros
     - 16
     - 24.3
   * - all 20 macros
     - 64
     - 121.7

The static drop of the clean-checkout sign-off of commit 3317b98, with each rail fed at the bump
points given above (552 points for VDD and 456 for VSS), is below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Rail
     - Worst drop
     - Mean drop
     - Worst point
   * - VDD
     - 2.09% (14.6 mV)
     - 4.40 mV
     - ``u_staging.u_regfile[15]`` at (190.642, 100.512) um
   * - VSS
     - 2.28% (16.0 mV)
     - 4.39 mV
     - ``u_staging.u_regfile[0]`` at (6.664, 100.128) um

The percentages are of the 0.70 V supply at the typical corner.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 holds the ``hclk`` flip-flops and is clocked by ``hclk``, and chains
0 to 14 hold the ``clk`` flip-flops. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` makes each
internal reset follow its pin. The scan flip-flops have an inverted output
only, so a chain of odd length returns its input inverted. The macros are
not on the chains.

The chain lengths below were traced in the final netlist of closure run 11.
A chain of *L* flip-flops returns its ``scan_in`` bit at ``scan_out`` *L*
shift cycles later.

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 28

   * - Chains
     - Clock
     - Flip-flops per chain
     - ``scan_out``
   * - 0 to 3, 5 to 8, 10 to 13
     - ``clk``
     - 545
     - inverted
   * - 4, 9, 14
     - ``clk``
     - 546
     - not inverted
   * - 15
     - ``hclk``
     - 63
     - inverted

The chains hold 8,241 flip-flops in all. In shift mode every port has
3.0 ns each way and a minimum of 0 from the mean arrival. ``scan_in[15]``
and ``scan_out[15]`` count from ``hclk`` and the other scan ports from
``clk``. In the functional mode the scan ports have 450 ps each way, and
``scan_en`` and ``test_mode`` must be held at 0. The tester must hold
``rst_n`` and ``hresetn`` steady while it shifts, because with ``test_mode``
at 1 they bypass their synchronizers and reach every flip-flop. Their wires
are bounded to one shift period (10 ns) with no hold check.

Hand-off views
==============

The views are written from the final database of the layout, its DEF and its
extracted parasitics. ``make views`` builds them into ``build/views/`` and
then reads them back. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``choshi_grc.gds``
     - routed block merged with the cells' layouts, no shape above M7; the
       register-file macros stay empty cells, since the kit has no layout
       for them
   * - ``choshi_grc.lef``
     - abstract of the die (197.208 x 133.380 um) with every signal pin on
       its edge and layer, VDD and VSS on their M7 straps, and obstructions
       over M1 to M7 across the whole die
   * - ``choshi_grc_slow.lib``, ``choshi_grc_fast.lib``
     - timing models at the slow and fast corners, in the functional mode
   * - ``choshi_grc.v``
     - netlist with the scan chains stitched, without tap, fill and decap
       cells
   * - ``choshi_grc_slow.spef``, ``choshi_grc_fast.spef``
     - parasitics of the final layout for the slow and fast RC corners
   * - ``choshi_grc.func.sdc``, ``choshi_grc.shift.sdc``
     - constraints of each mode as they apply to the final layout, with no
       file sourced
   * - ``readback.txt``
     - worst slacks of the read-back, beside the final figures of the
       layout flow

The abstract is read with the seven-layer technology LEF that the flow
derives from the installed ASAP7 platform (``build/tech``). Its obstructions
also cover the six threshold implant layers of that LEF over the whole die.

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
extraction, that of the final layout. The timing models are written in a
session that loads only their own corner, because with both corners loaded
the fast model would take the slow clock-to-output delays. They are made
from the constraints without ``set_driving_cell``, which would otherwise
count the input driver into every arc, so the chip's timing adds its own
driver on each input. The models are those of the functional mode:
``scan_en`` and ``test_mode`` are held at 0 and have no arcs. Exceptions
that end on pins inside the block are left out of the models, which makes
them slightly pessimistic on those paths.

Each mode's constraints are written from a session with both corners loaded.
Every port delay names, by ``-reference_pin``, the clock pin of a register
whose clock arrival lies near the mean arrival at both corners, so the
budgets given under Port budgets keep counting from the mean arrival. These
constraints therefore need the netlist and the parasitics. The parasitics
must be read before the constraints and again after them, because the
constraints set the port loads, and a load that is set after the parasitics
is timed wrongly until they are read again. The driving cells name the cell
without its library, so that the same file serves both corners.

Read-back
---------

The last step of ``make views`` times the views in a fresh session for each
mode and corner. Each session reads the technology and cell LEFs with the
abstract, the cell libraries of its corner with the timing model, the
netlist, the corner's SPEF, the mode's constraints and the SPEF again. The
step fails on any error, on a constraint that matches nothing, on a view
that is missing or does not match the netlist's ports, and on a constraints
file that sources another file.

The worst slacks of the read-back on the layout of closure run 11 equal the
flow's final report to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - Setup at the slow corner (ps)
     - Hold at the fast corner (ps)
   * - functional
     - +10.1 (final report +10.1)
     - +2.1 (final report +2.1)
   * - shift
     - +5,944.6
     - +2.1

Sign-off
========

The clean-checkout sign-off of commit 3317b98 rebuilt the layout from the repository, and its
final DEF is identical to that of closure run 11. It ended in SIGNOFF PASS
with 28 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release sign-off run
   * - setup slack, functional mode, SS
     - +10.1 ps
   * - hold slack, functional mode, FF
     - +1.9 ps
   * - setup slack, shift mode, SS
     - +5,941.4 ps
   * - power, workload at TT
     - 144.2 mW, 121.7 mW of it in the register files
   * - static drop, VDD and VSS
     - 2.09%, 2.28%
   * - router violations, DRC violations
     - 0, 0
   * - placed cells, utilization
     - 42,992, 49.4%

Release 1.1
===========

Release 1.1 is a functional ECO on release 1.0's layout. The register port
refuses an access to an offset that holds no register (0x2C to 0xFC of each
256-byte repeat) with the two-cycle ERROR response, and the access has no
effect. Accesses to listed offsets, transfers that are not accesses and the
ERROR during a core reset behave as in release 1.0. Software that reads an
unlisted offset must expect the bus error.

The block's edge is otherwise unchanged. The outline, the pins and their
order, the abstract and the supply straps are those of release 1.0, and the
abstract LEF of release 1.1 is byte for byte release 1.0's. No cell moved
and the clock tree and scan chains are unchanged. The netlist has eight more
cells in the register slave, and 21 nets of the SPEF differ.

The views of release 1.1 are built by ``make eco1-views`` into
``build/eco1/views``, in the same way and with the same read-back as release
1.0's. Against release 1.0's views, the timing models differ only on
``hclk`` ports. At the slow corner the clock-to-output of ``ahb_hresp`` is
up to 10.4 ps longer (4.1 ps at the fast corner), since the state registers
that drive it carry the new cells, the other AHB arcs move by less than 1
ps, and the model's minimum period on ``hclk`` rises from 560.2 to 573.8 ps
against the 2,500 ps period. The constraints of both modes differ only in
the reference register of the AHB port delays, which is again a register
near the mean ``hclk`` arrival.

Release 1.1 was signed off in the same clean checkout as release 1.0, with
the same worst slacks, drop and power, and with the frozen check showing 8
cells added, none moved or removed and 21 nets rerouted.

Release 2.0, speed grade choshi_grc_1200
========================================

Release 2.0 is the 1.2 GHz speed grade of the block. It has release 1.1's
function and registers, and it fits release 1.x's slot: the outline, the
pins and their order, the supply straps and the bump origin are release
1.0's, and its abstract LEF is byte for byte release 1.0's. A chip that
integrates release 1.x takes it without a change to the floorplan or the
grid, and must meet the shorter budgets below at the block's ports.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports, functional mode
     - Release 1.x
     - Release 2.0
   * - ``clk`` period at SS
     - 909 ps
     - 833 ps
   * - ``lr_*``, each way
     - 590 ps
     - 542 ps
   * - ``el_*``, each way
     - 400 ps
     - 367 ps
   * - ``dr_*``, each way
     - 450 ps
     - 413 ps
   * - ``lf_*``, ``vd_*`` outputs
     - 400 ps
     - 367 ps
   * - scan ports, ``rst_n``, ``hresetn``
     - 450 ps
     - 413 ps
   * - ``ahb_*`` on ``hclk``
     - 1.0 ns
     - 1.0 ns

Budgets count from the mean clock arrival at the block's registers, as in
release 1.x, and every port keeps its minimum delay of 0. The shift mode,
``hclk``, the drivers and loads and the uncertainties are release 1.x's.

The views of release 2.0 are built by ``make grade-1200`` into
``build/g1200/views``, in the same way and with the same read-back as release
1.0's, and the read-back equals the final stage's slack (+8.4 ps setup at
slow, +2.2 ps hold at fast). The timing models' minimum period of ``clk`` is
756.6 ps at the slow corner and 436.4 ps at the fast one (release 1.1:
854.2 and 481.1 ps), and that of ``hclk`` 564.9 and 288.9 ps. ``dr_data``
now comes from the staging macros through the output multiplexers while a
beat is shown straight from them, so its clock-to-output arcs include the
macros' read time.

The grade draws more power than release 1.x because the clock is faster and
the line buffer's entries take the port in every cycle in which it is ready.
In the grade's sign-off from a clean checkout of commit 2ec3992 the workload
drew 158.0 mW at TT, 132.6 mW of it in the register files (release 1.x: 144.2
and 121.7 mW), and the static drop was 2.28% on VDD and 2.49% on VSS against
the 3% bar, with the bumps at release 1.0's origin. A chip that budgeted its
grid for release 1.x gives the grade 13.8 mW more at TT. The views and timing
models above are those of the same build. The grade was signed off with
setup +7.8 ps at SS and hold +1.8 ps at FF.

Release 2.1, register-file clock gating
=======================================

Release 2.1 replaces release 2.0 in the grade. Its pins, budgets, outline,
abstract LEF and function are release 2.0's, and a chip that integrates
release 2.0 takes it without a change. Inside, the clock of each
register-file port runs only in a cycle with that port's enable high.

In the grade's sign-off from a clean checkout of commit 17d19eb the workload
drew 104.9 mW at TT, 80.5 mW of it in the register files (release 2.0: 158.0
and 132.6 mW), and the static drop was 1.70% on VDD and 1.53% on VSS against
the 3% bar, with the bumps at release 1.0's origin. A chip that budgeted its
grid for release 2.0 gives release 2.1 53.1 mW less at TT, and 39.3 mW less
than release 1.x. The power depends on the workload more than release 2.0's
did: with every port enabled in every cycle the register files would draw
release 2.0's 132.6 mW again. Setup at SS was +4.1 ps and hold at FF +2.1 ps.

The views of release 2.1 are built by ``make grade-1200`` as release 2.0's,
and the read-back equals the final stage's slack (+3.9 ps setup at slow, +2.1
ps hold at fast). The abstract LEF is byte for byte release 2.0's. The timing
models' minimum period of ``clk`` is 755.7 ps at the slow corner and 439.0 ps
at the fast one (release 2.0: 756.6 and 436.4 ps), and that of ``hclk`` 554.9
and 281.4 ps (release 2.0: 564.9 and 288.9 ps). The gates sit inside the
block, so no arc of the models changes its form.

Chip-level test must know that the 40 register-file clock gates have
``scan_en`` as their test enable, as every other gate of the block. While
``scan_en`` is high, both clocks of every macro run at each shift edge, and
the macros read and write at the addresses that the shifted registers
present. Their contents are undefined after a shift, as in release 2.0,
where the macro clocks were never gated. With ``scan_en`` low during
capture, each macro port is clocked only where its enable is high, as in
functional mode, so an ATPG model must treat the gates like the block's
other clock gates. The macros are not on any scan chain.

Not checked
===========

The following were not checked, or were checked only in part.

* The register files have a typical timing view only, which timing derates
  by 10% at every corner. Every timing figure on a path that touches them is
  an estimate, and so are their power and the IR drop.
* Power comes from activity simulated without cell delays, so glitch power
  is left out. Only the static drop was computed, with ideal supplies at the
  assumed bump points.
* The hand-off SPEF is one extraction for both RC corners, because ASAP7 has
  one set of extraction rules. The slow and fast files are the same, and the
  wire capacitance is 87.63 pF at both corners in the clean-checkout sign-off of commit 3317b98.
* The timing models cover the functional mode only. The shift mode has no
  model, and exceptions that end inside the block are left out.
* Sign-off's mutant check left one survivor, in ``grc_ahb_slave``. With the
  finish condition stuck at 1, ``ahb_hrdata`` loads while an ERROR response
  meets the core reset, or while a stale acknowledge is still high after a
  fabric reset. The Interface Specification leaves ``ahb_hrdata`` undefined
  in those cycles, so no test can judge it.
* The protocol models run at their smallest sizes (two line IDs and two
  vector IDs) and are not part of CI. The message model leaves out banks,
  passes, all timing, the register port and the port enables of ``CTRL``.
  The pipeline model leaves out the core reset and the flush, which the
  message model covers. It offers a list and an unrelated line only in
  consecutive cycles, always sends an empty list with ``el_last``, and has
  no liveness pass.
* No test checks behaviour across a power-up without reset. The saturation
  of ``ERR_COUNT`` is not covered.
* Gate-level simulation ran without delays, so no timing-annotated
  simulation was run.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0 only, and
  without the ``scan_out`` outputs. Against the RTL, 9 of 28,739 compare
  points rest on 20,000 random cycles and not on a proof.
* The reset pins' bounds of release 1.x (``set_max_delay
  -ignore_clock_latency`` of one period from ``rst_n`` and ``hresetn``)
  drop the capture latency but keep the reference register's latency in the
  input delay, so they hold the wire tighter than the pins need. Release 1.x
  keeps these constraints as signed off. The grade bounds each pin as the
  Specification (Reset pins) derives.
* The crossing check did not search the shift mode, and it checks structure
  only. The shift-mode entry for ``rst_n`` is listed with a reason and not
  verified.
* The grade's 12-bank copy (``NUM_BANKS`` = 12 on the grade's drain) keeps
  release 1.1's drain-enable fault: below 16 banks a ``CTRL`` write that
  clears the drain enable at the edge where a group's first pass loads is
  followed by ``dr_valid`` one edge later, since the term that completes a
  half-loaded beat does not take the enable. The derivative's bench case for
  it was run once, outside make, on a copy of the derivative's with the
  grade's six RTL files and ``NUM_BANKS`` at 12, at 833 ps:
  ``test=drain_disable`` failed with 31 mismatches, 30 of them a beat after
  the clearing write (the first "cycle 238: drain beat of vector 4 group 0
  after CTRL cleared the drain enable at edge 236"), while ``test=workload``
  and ``test=drain`` passed. The grade at 16 banks reads each group in one
  pass, so the term never acts there; the case was not run on the 16-bank
  grade.
* DRC ran its deck on 56 of the die's 280 windows, and 36,376 markers in 13
  rules that stock blocks also break were not judged. ASAP7 has no LVS deck,
  so LVS traced the metal and vias to the cells' pins and extracted no
  device. Both took the register files as black boxes, since the kit has no
  layout for them.

Derivative choshi_grc_b12
=========================

choshi_grc_b12 is the 12-bank derivative of the block, for a vector core that
needs less gather bandwidth. Its port list (names, directions and widths) is
release 1.1's, and so are its function, registers, clocks and port budgets.
It does not fit release 1.x's slot, because its outline, pin positions and
order, supply straps and bump origin are its own. The vector core may use
vector IDs 0 to 4 only, and the drain sends a beat at most every second
cycle (Interface Specification, Derivative choshi_grc_b12). The derivative
is release 3.0, signed off from a clean checkout of commit b9d6931, and the
figures below come from that run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.x
     - choshi_grc_b12
   * - die
     - 197.208 x 133.380 um
     - 181.062 x 122.580 um
   * - staging row, y
     - 83.568 to 117.168 um
     - 69.70 to 103.30 um
   * - ``dr_data`` pin order
     - lane order
     - lane groups over their banks
   * - ``lr_data`` pin order
     - word *w* under bank *w*
     - words evenly along the south edge
   * - M7 supply straps
     - 0.544 um at 2.7 um
     - 0.544 um at 2.16 um
   * - VDD bump origin, sites per rail
     - (12, 8) um, 12
     - (28, 24) um, 8
   * - vector IDs in use
     - 0 to 7
     - 0 to 4

Pins
----

Every pin is fixed by the derivative's floorplan. Positions are pin centres
along the edge, measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 9 51 8 8 24

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge (um)
   * - north
     - ``dr_data`` lanes 0, 4, 8, 12
     - 256
     - M5
     - 2.220 to 38.268
   * - north
     - ``dr_data`` lanes 1, 5, 9, 13
     - 256
     - M5
     - 38.412 to 90.444
   * - north
     - ``dr_data`` lanes 2, 6, 10, 14
     - 256
     - M5
     - 90.636 to 142.620
   * - north
     - ``dr_data`` lanes 3, 7, 11, 15
     - 256
     - M5
     - 142.812 to 178.812
   * - north
     - ``dr_elem_valid``, four in each group's span
     - 16
     - M3
     - 6.669 to 174.393
   * - north
     - ``dr_group``, ``dr_ready``, ``dr_valid``, ``dr_vector_id``
     - 9
     - M3
     - 43.389 to 137.673
   * - south
     - ``lr_data``
     - 512
     - M5
     - 2.316 to 178.716
   * - south
     - ``lr_idle``, ``lr_line_id``, ``lr_ready``, ``lr_valid``
     - 10
     - M3
     - 37.737 to 41.589
   * - south
     - ``el_*``
     - 237
     - M3
     - 42.021 to 143.325
   * - west
     - ``ahb_*``
     - 113
     - M4
     - 2.364 to 48.012
   * - west
     - ``hclk``, ``hresetn``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``test_mode``, ``clk``, ``rst_n``
     - 38
     - M4
     - 48.444 to 63.516
   * - west
     - ``lf_line_id``, ``lf_valid``, ``vd_valid``, ``vd_vector_id``
     - 12
     - M4
     - 63.948 to 68.412
   * - east
     - none
     - 0
     -
     -

The north edge has 1,049 pins, the south edge 759 and the west edge 163, as
in release 1.x. Within a lane group the 64 bits of each lane lie together in
the order of the table, bit 0 at the west end. Word *w* of ``lr_data`` lies
over *w* / 16 to (*w* + 1) / 16 of the core width. ``hclk`` is at
y = 48.444 um and ``clk`` at y = 63.132 um.

Supply and bumps
----------------

The block's supply pins are its own M7 straps of VDD and VSS. The bumps are
assumed as for release 1.0 (Power), each rail on a 50 um square pitch with VSS
25 um off VDD in x and y and 16 um pads, but the block must be placed so that
a VDD bump lies at (28, 24) um from its lower-left corner. The VDD sites are
then at (28 + 50 *i*, 24 + 50 *j*) um and the VSS sites at (3 + 50 *i*, 49 +
50 *j*) um, which gives each rail 8 sites in four columns and two rows. One
row of each rail lies over the staging row (VDD at y = 74 um, VSS at y = 99
um). At release 1.0's origin the block would get 12 VDD sites and only 6 VSS
sites.

The block is expected to draw about 118 mW on the workload at TT, 97 mW of it
in the 16 register files, whose clocks are not gated. Sign-off's figure is
115.2 mW in release 3.0's sign-off, and its static drop is 1.61%
(11.3 mV) on VDD and 2.39% (16.7 mV) on VSS against the 3% bar. The chip's supply budget for the block must take the sign-off
figures.

Clocks, resets and scan
-----------------------

The clocks, resets and scan chains are arranged as in release 1.x. Each reset
pin's wire is bounded to one period of its clock into its synchronizer's
first stage, with both clock latencies counted, as in release 2.1. Sign-off's
mean clock arrivals in release 3.0, from which the port budgets
count, are 281.3 ps (SS), 207.2 ps (TT) and 167.3 ps (FF) for ``clk`` and
74.0, 52.4 and 41.3 ps for ``hclk``, and the
scan chain lengths of the final netlist are 486 to 487 flip-flops on the 15
``clk`` chains and 63 on the ``hclk`` chain.

Views
-----

``make b12`` writes the derivative's views from its final database, DEF and
extracted parasitics into ``build/b12/views/``, in the same way as release
1.0's (Hand-off views), and then reads them back. The views name the block
``choshi_grc``, as release 1.x's do. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``choshi_grc.gds``
     - routed block merged with the cells' layouts, no shape above M7; the
       12 staging and 4 list-store macros stay empty cells
   * - ``choshi_grc.lef``
     - abstract of the die (181.062 x 122.580 um) with every signal pin on
       its edge and layer in the derivative's order (Pins, above), VDD and
       VSS on their M7 straps at a 2.16 um pitch, and obstructions over M1
       to M7 across the whole die
   * - ``choshi_grc_slow.lib``, ``choshi_grc_fast.lib``
     - timing models at the slow and fast corners in the functional mode,
       each written in a session that loads only its own corner
   * - ``choshi_grc.v``
     - netlist with the 16 scan chains stitched, without tap, fill and decap
       cells
   * - ``choshi_grc_slow.spef``, ``choshi_grc_fast.spef``
     - parasitics of the final layout (one extraction, as ASAP7 has one set
       of rules)
   * - ``choshi_grc.func.sdc``, ``choshi_grc.shift.sdc``
     - constraints of each mode as they apply to the final layout, written
       from ``b12/constraints`` with the reset-pin bounds, no file sourced
   * - ``readback.txt``
     - worst slacks of the read-back, beside the final figures of the
       layout flow

The read-back times the views in a fresh session for each mode and corner,
as for release 1.0 (Read-back). Its worst slacks are +19.9 ps setup at the
slow corner and +2.4 ps hold at the fast corner in the functional mode, the
same as the flow's final report, and +6,059.1 ps and +2.4 ps in shift mode.
``make signoff-b12`` also runs the views' eight fault cases on the
derivative's views. The chip must place the block with a VDD bump at (28, 24)
um from its lower-left corner (Supply and bumps).

Release 3.1 of the derivative
=============================

Release 3.1, ``choshi_grc_b12_spares``, drops into release 3.0's slot
unchanged at the block's edge: the same ports, pin shapes and positions, pin
order, outline (181.062 x 122.580 um), M7 supply straps and bump origin
(a VDD bump at (28, 24) um from the lower-left corner). Everything in
Derivative choshi_grc_b12 above holds for it. Inside, it has 43 islands of
spare cells for later changes in metal alone, and ``ID[7:0]``, the revision,
is 0x01, set by tie cells that a change of metal can set otherwise
(Interface Specification, Releases 3.1 and 3.2 of the derivative).

Views
-----

``make b12-spares`` writes release 3.1's views into ``build/b12_spares/views/``
from its final database, in the same set and the same way as release 3.0's
(Views, above), and reads them back. ``make b12-spares-list`` writes, from the
final layout, ``spare_cells.tsv`` beside them: one line for each spare and
revision cell with its instance, cell, island, lower-left corner (um),
orientation and the net on each pin, so that a later change can be drawn
against it. ``make signoff-b12-spares`` builds all of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``choshi_grc.gds``, ``choshi_grc.lef``
     - as release 3.0's; the spare and revision cells are in the GDS and
       under the abstract's obstructions
   * - ``choshi_grc_slow.lib``, ``choshi_grc_fast.lib``
     - timing models of release 3.1's layout, each written in a session that
       loads only its own corner
   * - ``choshi_grc.v``
     - netlist with the 16 scan chains stitched, without tap, fill and decap
       cells; it holds the spare cells (``spare_NN_kind``) with their inputs
       on their island's tie nets and their outputs open, and the revision
       cells (``u_csr.u_revision.g_bit[b].u_high`` and ``u_low``)
   * - ``choshi_grc_slow.spef``, ``choshi_grc_fast.spef``,
       ``choshi_grc.func.sdc``, ``choshi_grc.shift.sdc``, ``readback.txt``
     - as release 3.0's, of release 3.1's layout
   * - ``spare_cells.tsv``
     - the 731 spare cells and ties of the 43 islands and the 16 revision
       cells, with places and nets

Release 3.1 was signed off from a clean checkout of commit cd7e8e2. Its
sign-off's mean clock arrivals, from which the port budgets count, are 313.6
ps (SS), 229.2 ps (TT) and 183.1 ps (FF) for ``clk`` and 73.0, 51.6 and 40.6
ps for ``hclk``: ``clk`` arrives 32 ps later at SS than in release 3.0, and
the chip's timing must take release 3.1's views, not 3.0's. Its static drop
is 1.61% (11.3 mV) on VDD and 2.48% (17.4 mV) on VSS against the 3% bar, and
its power on the workload at TT is 115.0 mW.

The spare flip-flops (one an island) have their clock pin tied low and are
on no scan chain; the chains hold the 7,361 functional registers, 486 to 487
on the 15 ``clk`` chains and 63 on the ``hclk`` chain, as in release 3.0.
A chip-level timing run sees 43 registers without a clock, the spare
flip-flops, and nothing else unclocked.

Release 3.2 of the derivative
=============================

Release 3.2, ``choshi_grc_b12_eco1``, is release 3.1's layout with a change
in metal and vias alone: writes to ``ID``, ``OCCUPANCY`` and ``CONFIG`` are
refused with an AHB ERROR, and ``ID[7:0]``, the revision, reads 0x02
(Interface Specification, Releases 3.1 and 3.2 of the derivative). It drops
into release 3.1's slot unchanged: the same ports, pin shapes and positions,
pin order, outline, M7 supply straps, bumps (a VDD bump at (28, 24) um from
the lower-left corner) and clock tree. Every cell is release 3.1's, in its
place and of its size; 14 spare cells that were tied and open now carry the
change.

Views
-----

At commit 1aa0cb0 ``make b12-eco1-views`` writes release 3.2's views into
``build/b12_eco1/views/`` from the ECO's final database, in the same set and
the same way as release 3.1's (Views, above), and reads them back; ``make
b12-eco1-list`` writes ``spare_cells.tsv`` beside them, each spare cell
marked ``used`` or ``free``. ``make signoff-b12-eco1`` builds all of them.
Release 3.1's own spare-cell list stays as it was.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``choshi_grc.gds``, ``choshi_grc.lef``
     - as release 3.1's, of release 3.2's layout; the abstract has release
       3.1's ports, pin shapes and positions and outline, which sign-off's
       frozen check holds to 3.1's final DEF
   * - ``choshi_grc_slow.lib``, ``choshi_grc_fast.lib``
     - timing models of release 3.2's layout, each written in a session that
       loads only its own corner
   * - ``choshi_grc.v``
     - netlist with the 16 scan chains stitched, without tap, fill and decap
       cells: the 14 used spare cells on the change's nets (``eco2_*`` and
       the synthesis' nets they read), the other spare cells tied and open,
       and the revision cells giving 0x02
   * - ``choshi_grc_slow.spef``, ``choshi_grc_fast.spef``,
       ``choshi_grc.func.sdc``, ``choshi_grc.shift.sdc``, ``readback.txt``
     - as release 3.1's, of release 3.2's layout
   * - ``spare_cells.tsv``
     - the 731 spare cells and ties of the 43 islands and the 16 revision
       cells, with places, nets and state

Masks
-----

At the same commit ``make b12-eco1-masks`` compares release 3.1's and 3.2's
GDS layer by layer (each layer flattened and compared by XOR, labels by text and place) and
writes ``build/b12_eco1/masks.tsv``. A metal-only revision of the part
orders the masks of the layers that differ:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Shapes in 3.1
     - Shapes in 3.2
     - Differing shapes (XOR)
   * - M2
     - 604,808
     - 604,922
     - 112
   * - V1
     - 1,694,016
     - 1,694,030
     - 112
   * - V2
     - 219,786
     - 219,852
     - 148
   * - M3
     - 467,265
     - 467,435
     - 98
   * - V3
     - 99,917
     - 99,959
     - 52
   * - M4
     - 228,502
     - 228,607
     - 38
   * - V4
     - 75,904
     - 75,928
     - 24
   * - M5
     - 150,080
     - 150,116
     - 12

Eight masks: M2 to M5 and V1 to V4. M1 has 14 shapes more in 3.2's GDS (the
new vias' M1 enclosures), but they lie inside the cells' M1 pins and the
layer's geometry is the same, so M1's mask is unchanged. V5, M6, V6, M7,
their labels and pins, the cell layers and the fill are the same in both.
The comparison is seen to fail once: 3.1's GDS with one rectangle added on
M7 lists exactly M7 with one differing shape (``make b12-eco1-masks-fault``).

The change as applied
---------------------

The applied change table is the one of the Specification (Release 3.2 on
the routed database), read from the ECO stage's own list of what it changed
(``build/b12_eco1/pnr/applied.tsv``): 49 pin connections of 19 cells, 38
nets changed (14 new).

.. list-table:: Spare cells of the islands that the change uses (from the
   ECO's final database)
   :header-rows: 1
   :widths: 14 43 43

   * - Island
     - Used
     - Still free
   * - ``spare_15``
     - 10: ``nand3``, ``nor3``, ``oai22``, ``nand2_a``, ``nand2_b``,
       ``nor2_a``, ``nor2_b``, ``or2``, ``inv_x1``, ``inv_x4``
     - 5: ``aoi22``, ``and2``, ``buf_x2``, ``buf_x4``, ``ff``
   * - ``spare_09``
     - 4: ``nand3``, ``nand2_a``, ``or2``, ``inv_x1``
     - 11: ``nor3``, ``aoi22``, ``oai22``, ``nand2_b``, ``nor2_a``,
       ``nor2_b``, ``and2``, ``inv_x4``, ``buf_x2``, ``buf_x4``, ``ff``
   * - the other 41 islands
     - none
     - 15 each (615)

14 spare cells are used and 631 stay free. Every island keeps its two tie
cells, and no spare flip-flop is used, so the clock tree has no new sink. The revision reads 0x02 (bit 1 on its tie-high, every other bit on
its tie-low).

Release 3.3 of the derivative
=============================

Release 3.3 (``choshi_grc_b12_gated``) has release 3.0's views at the
block's edge: the same ports, pin shapes, pin order, outline and bumps, and
its frozen check against release 3.0's final DEF finds no change. Its views
are built by ``make b12-gated`` into ``build/b12_gated/views`` with their
read-back, and ``make b12-gated-list`` writes its spare and revision cells
(645 spare cells, every one free, and 16 revision cells reading 0x03) to
``build/b12_gated/views/spare_cells.tsv``. A metal-only change of release
3.3 takes those islands as release 3.2 took release 3.1's.

The block draws 81.5 mW at TT on the workload against release 3.2's
115.0 mW, and the static drop is 1.18% on VDD and 1.72% on VSS, so the
supply and bump plan of release 3.0 holds with more margin. Timing at the
ports is unchanged in kind: the port budgets are release 3.0's, and the
mean ``clk`` arrival at SS is 288.3 ps (release 3.2: 314 ps).

Releases 1.2, 2.2 and 3.4
=========================

Releases 1.2, 2.2 and 3.4 replace releases 1.1, 2.1 and 3.3 with the port
behaviour at a reset given under Resets. Each keeps its predecessor's ports,
pin shapes, pin order, outline, bumps, clocks and port budgets, and its
frozen check against release 1.0's flow (1.2 and 2.2) or release 3.0's (3.4)
finds no change. Their views are built by ``make eco1-views`` into
``build/eco1/views``, by ``make grade-1200`` into ``build/g1200/views`` and
by ``make b12-gated`` into ``build/b12_gated/views``, each with its
read-back.

Two things differ at the edge. The timing models give ``ahb_hreadyout`` an
arc from ``hresetn``, since the pin holds it high through logic, and that
path is bounded to one ``hclk`` period in the constraints of both modes.
``lr_ready``, ``el_ready`` and ``dr_valid`` each leave through a gate that
the core reset's synchronizer holds, still from flip-flops of ``clk``, within
release 1.x's budgets (the grade's for 2.2). Release 3.4's ``ID`` reads
0x47524304 (revision 0x04), and its spare and revision cells are listed by
``make b12-gated-list`` as release 3.3's were.
