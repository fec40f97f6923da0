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

``dr_ready`` is used inside the block without a register, so it must reach
the pin within its budget in each cycle, including the first cycle of a
beat. ``lr_data`` and ``lr_line_id`` go straight into flip-flops beside their
pins and ``lr_ready`` comes straight from one, because the L2 return
network's repeaters use 65% of the period.

Resets
======

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low and asynchronous at the pins, and each is synchronized inside by
two flip-flops on its clock. Each must be held low for at least 8 cycles
of that clock with that clock running, since all flip-flops have a
synchronous reset. The core reset takes effect at the third ``clk`` edge
after ``rst_n`` falls, and the ports behind it accept nothing from then until
the reset ends.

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

While ``hresetn`` is low the AHB-Lite bus must present idle transfers with
HREADY high, as AHB-Lite requires of masters and interconnect during reset.
An access whose data phase the reset interrupts then gets no response, though
it may already have taken effect in the core, and it is not repeated. An
access whose address phase comes in the few ``hclk`` cycles after
``hresetn`` rises is held and performed once the internal reset has ended.
While the core domain is in reset each access gets an ERROR response and has
no effect, so software that resets the core alone must retry or wait.

Clocks
======

``clk`` runs at 1.1 GHz (909 ps) and ``hclk`` at 400 MHz (2.5 ns), with no
phase relation between them. Both enter on the west edge. In shift mode both
run at 100 MHz (10 ns).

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

The 20 register-file macros draw about 5.9 mW each at 1.1 GHz, as charged by
their Liberty, whatever the traffic, since their clock pins are not gated.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 holds the ``hclk`` flip-flops and is clocked by ``hclk``, and chains
0 to 14 hold the ``clk`` flip-flops. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode`` makes each
internal reset follow its pin. The scan flip-flops have an inverted output
only, so a chain of odd length returns its input inverted. The chain lengths
are listed in the hand-off with the netlist. The macros are not on the
chains.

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
