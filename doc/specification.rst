========================
choshi_grc Specification
========================

choshi_grc is the indexed-gather return coalescer of one vector core. The
request side of the core has already merged the elements of a gather into
64-byte line requests. For each request it sends this block an element list,
which names the elements of one vector that the line supplies, and the L2
return network later delivers the line itself. The block writes each line's
32-bit words into the element slots that its list names and drains each
completed 256-element vector to the vector register file at 16 elements a
cycle. Line-free and vector-done credits tell the request side when a line ID
or a vector ID can be used again.

The block is built flat in ASAP7 on a seven-layer metal stack. It runs on one
core clock ``clk`` of 909 ps (1.1 GHz at the slow corner, SS, 0.63 V, 100 C)
and has an AHB-Lite register port on the fabric clock ``hclk`` (400 MHz,
asynchronous to ``clk``). It contains 20 two-port 128x64 register-file macros.
Four hold the element lists of 128 outstanding lines and sixteen hold the
staged vectors. The bank count ``NUM_BANKS`` (12 to 16, planned 16) sets the
size of the staging store and of everything that follows from it.

Interfaces
==========

Every interface except the register port is on ``clk``. The ports, their
budgets and the registers are specified in the choshi_grc Interface
Specification, which governs what is seen at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Interface
     - Edge
     - Clock
     - Contents
   * - Line response in
     - south
     - clk
     - 512-bit line, 7-bit line ID, valid and ready, and ``lr_idle``
   * - Element list in
     - south
     - clk
     - line ID, 3-bit vector ID, last flag, 16 records of element index (8
       bits), word offset (4 bits) and size (32 or 64 bits)
   * - Drain out
     - north
     - clk
     - 16 elements of 64 bits, 16 element-valid bits, vector ID, group
   * - Line-free and vector-done credits
     - west
     - clk
     - one-cycle pulses with an ID, no ready
   * - Registers
     - west
     - hclk
     - AHB-Lite slave, 32-bit
   * - Clocks, resets, test
     - west
     -
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``,
       ``test_mode``, 16 scan inputs and outputs

Normal operation
================

The request side owns 128 line IDs and up to 8 vector IDs. A line's element
list is sent before the line's request goes to L2, so a line normally finds
its list already stored. It reuses a line ID only after that line's
line-free credit and a vector ID only after that vector's vector-done credit.

Element lists
-------------

An element list is registered at the port when it is accepted (edge *k*).
In the next cycle the list acts on its vector and, when it is taken, is
written at edge *k* + 1 into entry ``el_line_id`` of the element-list store.
The store is four macros side by side, giving 256 bits per entry, of which
228 are used (vector ID, last flag and 16 records of 14 bits). The list-valid
bit of that line ID is set by the same edge.

A list is taken when its line ID has no valid list, its vector is free or
open, and its vector ID is below the vector capacity. The line-ID check uses
the list-valid bit as it stands after edge *k*, so a bit that a line's last
write clears at edge *k* no longer blocks it. A taken list adds
its number of valid records to the vector's listed count.

Any accepted list whose vector is free or open acts on the vector, even if
the list itself is dropped because its line ID is busy. A free vector becomes
open, and a list with ``el_last`` set closes it. A list whose vector is
closed or draining, or whose vector ID is at or above the capacity, is
dropped whole and its ``el_last`` is ignored.

A list with no valid record is legal and is called an empty list. Its
``el_line_id`` is ignored, so it gets no list-valid check, no store write and
no list-valid bit, and it raises no error for its line ID. It opens a free
vector and, with ``el_last``, closes it. The request side uses an empty list
to close a vector whose last list went out without ``el_last``.

Line pipeline
-------------

An accepted line goes through the stages below. Edge *n* is the clock edge *n*
cycles after the edge that accepts the line (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register loaded
     - Unit
   * - 0
     - line buffer entry (two entries), straight from the pins
     - intake
   * - 1
     - list-store read address (the macros capture it), list-valid bit checked
     - intake
   * - 2
     - list register (read data of the four list macros)
     - intake
   * - 3
     - pass registers: per bank the granted record's row, offset and size,
       with the line's vector ID, line ID, last-pass flag and 512-bit data
     - resolver
   * - 4
     - bank write registers, word selection done
     - bank slice
   * - 5
     - staging macro write, written count, line-free credit register
     - bank slice, completion

The last element of a conflict-free line is written at edge 5, and its
line-free credit is registered at the same edge. The write latency seen at
the ports is the number of cycles from acceptance to ``lf_valid`` less one,
which is 5 for a conflict-free line. Edge 6 is held in reserve for one
transport stage in the crossbar should placement call for it, which still
meets the bound of six cycles.

A line whose list-store read would fall on the edge at which the store writes
the same entry waits one cycle in the line buffer, because a macro must never
read and write one address in the same cycle. This happens only when a line
is accepted at the same edge as its own list, or when a list, not empty, for
its line ID was accepted at the edge before its list read, even one that is
dropped.

A line whose list-valid bit is clear at the list read is discarded with an
error flag and returns no credit. A line that finds its list valid returns
its line-free credit at its last write, and the list-valid bit of its line ID
is cleared at the same edge.

The line buffer holds two lines. ``lr_ready`` comes from a flip-flop, which
only the core reset's synchronizer can hold low (Core reset), and falls when
the buffer cannot take another line, which happens while the resolver replays
a line with bank conflicts or while lines wait for their own list's write, so
lines that come with their own lists are not taken at one a cycle.

Conflict resolver
-----------------

Element *e* belongs to bank *e* mod ``NUM_BANKS``. The resolver starts each
line with a pending mask equal to the list's valid records. In each pass it
grants, in each bank, the lowest-numbered pending record of that bank and
removes the granted records from the mask. A pass takes one cycle. A line
whose busiest bank holds *P* records takes *P* passes, which load the pass
registers at edges 3 to 2 + *P*. Its last element is written at edge 4 + *P*,
and the last pass carries the last-pass flag. The next line's first pass
follows in the cycle after the last pass of the line ahead, so lines whose
elements fall in distinct banks are accepted at one a cycle. A line that finds
no valid list at its list read still takes one pass slot, which ``PASSES``
does not count, so a line queued behind it writes its last element one edge
later than it otherwise would.

The pass registers carry everything the later stages need (row, offset and
size per bank, and the line's vector ID, line ID and data), because the list
register loads the next line's list at the same edge.

Write crossbar
--------------

Word *w* of a line is ``lr_data[32w+31:32w]``. For a granted record with word
offset *o*, the bank write register takes word *o* as the low half of the
64-bit element slot. A 64-bit record also takes word *o* + 1 as the high
half, and a 32-bit record writes zeros into the high half, so each write
replaces the whole slot. A 64-bit record at offset 15 has no word 16, so its
high half is written with zeros and an error flag is raised. Several records
may take the same word of a line.

Staging address map
-------------------

Bank *b* holds the elements whose index modulo ``NUM_BANKS`` is *b*. With
ROWS = ceil(256 / ``NUM_BANKS``) rows per vector, element *e* of vector *v*
sits in bank *e* mod ``NUM_BANKS`` at row *v* x ROWS + floor(*e* /
``NUM_BANKS``). At 16 banks this is bank ``e[3:0]`` at row ``{v, e[7:4]}``,
and the 8 vectors use all 128 rows.

Each bank slice keeps an element-valid bitmap of 128 flip-flops, one per
row. A write sets the bit of its row. The bits of a group are cleared when
the drain beat that carries them is accepted. A write that finds its bit
already set is an element written twice. It is performed, so the later write
holds the slot, and it raises an error flag. Within one line the higher
numbered record is written last, and between lines the later line is.

Completion
----------

The completion unit keeps, for each vector, a state (free, open, closed or
draining) and 9-bit listed and written counts. The written count is raised
by each element write, double writes included, so a vector completes when
its number of writes reaches its number of listed records. A vector is
complete when it is closed and its written count equals its listed count.
It completes either at a write (the last element of a closed vector) or at
the list with ``el_last`` that closes it (an empty list, or a list dropped
for a busy line ID, when all earlier elements are written). A vector closed
with nothing listed and nothing written completes at once.

A complete vector goes into the drain queue, a FIFO of 8 vector IDs. The
queue takes up to two entries a cycle, because one vector can complete at a
write while another completes at its closing list. The vector completed at
the write goes ahead of the one completed by ``el_last``. A vector is never
queued twice, and if a write and the closing list complete the same vector
in one cycle it is queued once. The queue cannot overflow because it holds
as many entries as there are vector IDs.

Drain
-----

The drain takes the vector at the head of the queue and sends its groups 0 to
15 in order. For each group *g* it broadcasts the read address of group *g*
of vector *v* to all staging macros and loads their data into the drain
output registers, one per bank, which drive the pins. Lane *d* of a beat
(``dr_data[64d+63:64d]`` with ``dr_elem_valid[d]``) is element 16 *g* + *d*
of the vector. The output register takes the group's bitmap bits when it
loads, and those bits are cleared when the beat is accepted. The data of a
lane whose valid bit is 0 is undefined.

``dr_ready`` is used as it arrives, without a register, for the clock-gate
enables of the output registers, the staging read enables and the group
counter. The staging macros hold their read data until the next read, so the
held data is a second entry behind the output register. At 16 banks the drain
sends a beat in every cycle in which ``dr_ready`` is high, under any pattern of
``dr_ready``. Below 16 banks each beat takes two reads, so beats come at most
every second cycle. At 16 banks a vector drains in 16 consecutive cycles while
``dr_ready`` is high, and the next queued vector may start in the following
cycle.

The vector-done credit is registered at the edge that accepts group 15, so
``vd_valid`` is high in the next cycle. The vector is free from that edge.
Vectors drain in the order in which they complete.

Registers
---------

The AHB-Lite slave runs on ``hclk`` and passes each access to the register
file in the core domain by a four-phase request and acknowledge through
two-flop synchronizers. HREADYOUT stays low until the acknowledge returns or
``hresetn`` falls. The address, write data and read data are held stable while
the request stands, and register values are read in the core domain at that
time. The fabric side raises a request only while the synchronized acknowledge
is low, and the acknowledge synchronizer has no reset. The register map and
the response rules are in the Interface Specification. From release 1.1 an
access in IDLE whose ``phase_address`` is above the last register (0x28) goes
to the ERROR states as an access in a core reset does, so it raises no
request.

Error rules
===========

No error stops the pipeline or a port. Each error sets a sticky flag in the
``ERR`` register and adds one to ``ERR_COUNT`` for each event. A list that
meets two rules sets both flags and counts twice.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Case
     - Outcome
     - ``ERR`` bit
   * - line whose list is not valid at the list read
     - discarded, no write, no credit, counted in ``LINES``
     - 0
   * - list (not empty) for a line ID whose list is still valid
     - dropped, records not counted, no store write. It still acts on a
       free or open vector.
     - 1
   * - list for a closed or draining vector
     - dropped whole, ``el_last`` ignored
     - 2
   * - list for a vector ID at or above the vector capacity
     - dropped whole, ``el_last`` ignored
     - 3
   * - element written twice
     - written again, counted in ``ELEMENTS`` and in the written count
     - 4
   * - 64-bit record at word offset 15
     - high half written with zeros
     - 5

A line that waits for a list written in the same cycle is not an error. An
empty list is checked only against the vector rules (bits 2 and 3).

Reset
=====

Every flip-flop has a synchronous reset or none, because the scan flip-flops
of the kit have no asynchronous reset. Each domain has a two-flop
reset synchronizer, so each reset needs its clock running and must be held
for at least 8 cycles of that clock. The clock-gate enable of every register
group with a reset value includes that group's reset, so gated state is
cleared as well.

Core reset
----------

The synchronizer samples ``rst_n``, so the internal core reset is asserted
from the second ``clk`` edge after ``rst_n`` falls and takes effect at the
third. From the cycle in which it is first asserted, ``lr_ready``,
``el_ready`` and ``dr_valid`` are low, so no line, list or drain beat is
accepted at the third edge. Each of the three comes from flip-flops and is
held low by the synchronizer's second stage, a flip-flop on ``clk``, so it is
steady within a cycle and never depends on an input in the same cycle.

At the third edge all registers take their reset values. Everything in
flight is dropped, including transfers accepted at the second edge or before
it: lines in the buffer and the pipeline, lists not yet written, list-valid
bits, vector states and counts, bitmaps, the drain queue and the beat on the
drain port. No credit is sent for any of them. The register file returns to
its reset values. The macros keep their contents, which are unreachable
because no list-valid bit or bitmap bit survives. With ``test_mode`` set the
reset follows its pin and takes effect at the first ``clk`` edge after the
fall, and a transfer accepted at that edge is dropped as well.

From the third edge until the internal reset ends, ``lr_ready``, ``el_ready``,
``dr_valid``, ``lf_valid`` and ``vd_valid`` are low. The internal reset ends
likewise at the third ``clk`` edge after ``rst_n`` rises (the release edge),
which is the first edge at which the registers load anything but their reset
values.

After the release edge the block is in the flush state, shown in
``OCCUPANCY[24]``. In the flush state ``lr_ready`` is high unless ``CTRL[0]``
is clear, and ``el_ready`` is low. The input ``lr_idle`` is high while L2 and
the return network hold no response for this core. It is first registered in a
flip-flop that is reset with the core, and the flush ends at the first edge
that finds this flip-flop at 1. Since the flip-flop still holds 0 when the
release edge comes, the earliest end of the flush is the edge after the
release edge.

Every line accepted at an edge that finds the flush state set, including the
edge that ends it, is discarded with no write, no credit and no error flag,
and is counted in ``FLUSHED`` instead of ``LINES``. Normal operation starts
at the edge that ends the flush, and ``el_ready`` is high from the cycle that
follows it. The return network may therefore still hold responses for this
core when ``rst_n`` is released.

An AHB access while the core is in reset gets the ERROR response (see
Register access during a core reset).

Fabric reset
------------

The internal fabric reset takes effect and ends at the third ``hclk`` edge
after ``hresetn`` falls and rises (with ``test_mode`` set it follows the
pin). It returns the AHB transfer state machine to idle, resets the request
and leaves the core running. An access that had already reached the core
completes there, and its response is lost.

HREADYOUT is forced high by ``hresetn`` itself from the fall of the pin to its
rise, whatever ``ahb_hready`` does and whatever the registers hold, in the
functional and test modes alike and at power-up. An access in its data phase
when ``hresetn`` falls therefore ends on the bus with HREADYOUT high, and its
read data and response are not meaningful.

The address and write registers of the address phase have no reset. They load
whenever ``ahb_hready`` is 1, and so does the valid bit, with ``ahb_hsel`` and
``ahb_htrans[1]``, beside a flag that marks a phase captured while the
internal fabric reset is asserted. HREADYOUT is low while ``hresetn`` is high
and a captured phase is valid and not yet done. Once the internal reset takes
effect it clears the valid bit of a phase captured before it, also while
``ahb_hready`` is low, so an access cut by the reset is not performed after
it. A phase captured while the internal reset is asserted is kept, and the
transfer state machine stays idle until the reset ends, so an address phase
captured at the first or second ``hclk`` edge after ``hresetn`` rises keeps
HREADYOUT low until the reset ends and is then performed. The acknowledge
synchronizer has no reset, and the ``hclk`` copy of the core's reset state has
none either, so the first access after a fabric reset sees neither a stale
acknowledge nor a stale core reset.

Register access during a core reset
-----------------------------------

The core's internal reset is synchronized into ``hclk``. An access whose
address phase finds that copy asserted gets the two-cycle ERROR response
(HREADYOUT low with HRESP high, then HREADYOUT high with HRESP high). If the
core enters reset while a request is outstanding, the fabric side drops the
request and returns ERROR, unless the acknowledge arrives first, in which
case the access ends with OKAY.

Test mode and scan
==================

The design is full scan. After the floorplan the flow swaps all flip-flops
for scan flip-flops (SDFHx*), and after the first global placement it
stitches 16 chains by location. Chain 15 holds the ``hclk`` flip-flops and
chains 0 to 14 the ``clk`` flip-flops, balanced within one flip-flop of each
other. Once the clock tree is built, each chain is reordered so that the
flip-flops on one leaf of the tree follow each other, because a shift hop
between two leaves shares little clock path and needs hold delay. A chain
keeps its flip-flops, its first and its last. SDFH has only an inverted output (QN), so each flip-flop in a chain
inverts. A chain of *L* flip-flops gives back its ``scan_in`` bit *L* shift
cycles later, inverted when *L* is odd. The macros are not on the chains.
``scan_out`` is tied to 0 in the RTL, and the stitching connects it.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. ``scan_en`` is the test enable of all clock gates, so all gates are
open while shifting. With ``test_mode`` set each internal reset follows its
pin directly (the active-high internal reset is the inverted pin), so the
resets are controlled from the pins during test.

Clocks and clock gating
=======================

``clk`` (909 ps) and ``hclk`` (2.5 ns) are asynchronous to each other. The
crossings are the AHB request and acknowledge, each through a two-flop
synchronizer, the data bundled with them (address, write data and read data,
stable while the request stands), the core's reset state into ``hclk``, and
the two reset synchronizers. The synchronizers sit behind ``grc_sync`` or
``grc_reset_sync``.

Every register group with an enable is clocked through ``grc_clock_gate``,
which instantiates ICGx1_ASAP7_75t_R with ``scan_en`` as its test enable.
The enable of a group with a reset value includes that reset. The staging
and list macros have ``rclk`` and ``wclk`` both on ``clk`` and are not
gated in release 1.x and 2.0. Release 2.1 of the speed grade gates each port
by its enable (Release 2.1 power recovery).

Memories
========

Each macro sits in a ``grc_regfile_128x64`` wrapper around ``fakeregfile_128x64``
(8.36 x 33.6 um, signal pins on M4 along the left edge). The kit ships no
usable model for this macro, so the project writes its own for simulation
only. Read data is registered at ``rclk`` when the read enable is 1 and held
otherwise, so the output changes only after a read. A write takes place
under the bit mask at ``wclk`` when the write enable is 1. The design never
reads and writes one address in the same cycle, and the model returns X for
the read data if it happens.

The macro has a typical timing view only: clock-to-output 218 ps, setup and
hold 50 ps on all inputs. Timing applies a 10% derate to it at all corners,
giving 240 ps and 55 ps. A timing or power figure that rests on this
view is an estimate.

The macro's Liberty charges 1.345 pJ on each edge, rising and falling, of
each of its two clock pins. Since both clock pins run at 1.1 GHz, a macro
draws about 5.9 mW at any activity. This already exceeds the 3 mW per staging
macro and 4 mW per list macro that the requirements assume, so power and IR
drop are computed from the Liberty with no added macro power, which errs on
the safe side.

Sizing with NUM_BANKS
=====================

The RTL, the reference model and the testbench derive the staging geometry
from ``NUM_BANKS``. ROWS is ceil(256 / ``NUM_BANKS``) and the vector capacity
is floor(128 / ROWS). There are ``NUM_BANKS`` staging macros and bank slices.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 16 18

   * - ``NUM_BANKS``
     - ROWS
     - Vector capacity
     - Drain cycles per vector
     - Writes per cycle at most
     - ``CONFIG``
   * - 12
     - 22
     - 5
     - 32
     - 12
     - 0x0005160C
   * - 13
     - 20
     - 6
     - 32
     - 13
     - 0x0006140D
   * - 14
     - 19
     - 6
     - 32
     - 14
     - 0x0006130E
   * - 15
     - 18
     - 7
     - 32
     - 15
     - 0x0007120F
   * - 16
     - 16
     - 8
     - 16
     - 16
     - 0x00081010

Below 16 banks a group of 16 consecutive elements can hold two elements of
one bank, so each group is read in two passes and a vector drains in 32
cycles. ``dr_group`` and the lane map are unchanged. Vector IDs from the
capacity up to 7 are refused with an error flag. The drain of 16 cycles, the
8 vectors in flight and 16 writes per cycle hold at 16 banks only.
``NUM_BANKS`` is chosen after the trial synthesis to come nearest 50,000
instances, and 16 is planned. The physical plan below is drawn for 16 banks.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 18 46 20

   * - Unit
     - Module
     - Contents
     - Cells (plan's estimate)
   * - intake
     - ``grc_intake``
     - line buffer, list-valid bits, list read, list register
     - 2,500
   * - element-list store
     - ``grc_list_store``
     - port register, 4 macros
     - 500
   * - resolver
     - ``grc_resolver``
     - pending mask, grant per bank, replay
     - 3,500
   * - line pipeline
     - ``grc_line_pipe``
     - line registers and the 512-bit word bus
     - 2,500
   * - bank slice (16)
     - ``grc_bank``
     - word select, write register, bitmap, drain output register
     - 1,400 each
   * - staging
     - ``grc_staging``
     - 16 macros
     -
   * - completion
     - ``grc_completion``
     - vector states, counts, drain queue, vector-done credit
     - 1,500
   * - drain
     - ``grc_drain``
     - group sequencing, read address, handshake
     - 300
   * - registers
     - ``grc_csr``, ``grc_ahb_slave``
     - core register file, AHB slave, handshake
     - 2,000

The logic comes to about 35,000 cells by the plan's estimate, about 8,300 of
them flip-flops, and to about 42,000 to 50,000 instances with repair buffers
and the clock tree. These counts are estimates until the trial synthesis.

Physical plan
=============

Outline
-------

The outline is a rectangle with an aspect ratio of 1.5 to 1, long sides north
and south, at 46% utilization. Utilization counts the standard cells after
scan insertion and the macros over the core area. With *A*\ :sub:`cells` the
cell area of the netlist with its flip-flops taken as scan flip-flops, the core
is

  *A* = (*A*\ :sub:`cells` + 20 x 8.36 um x 33.6 um) / 0.46

  *W* = sqrt(1.5 *A*), *H* = *W* / 1.5

with *H* rounded to whole rows of 0.27 um and *W* to the site width of
0.054 um. The macros take 5,618 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan's estimate (35,000 cells)
     - Frozen netlist
   * - cell area, scan flip-flops included
     - about 5,130 um\ :sup:`2`
     - 5,791 um\ :sup:`2` (5,191 plus 601 for the scan swap)
   * - core area *A*
     - about 23,400 um\ :sup:`2`
     - 24,803 um\ :sup:`2` by the formula, 24,894 um\ :sup:`2` laid out
   * - core width *W* x height *H*
     - about 187 x 125 um
     - 192.888 x 129.060 um
   * - die (core and a 2.16 um margin)
     -
     - 197.208 x 133.380 um, 26,304 um\ :sup:`2`

The RTL was frozen at commit c4d7768, and the outline above is fixed from its
netlist (the floorplan of the full sign-off run's layout). The laid-out core
is slightly larger than the formula gives, because its height and width are
rounded up to whole rows and sites and the macro row is aligned to the routing
tracks. The band figures below use the
plan's estimate and are recomputed from the same rules.

Bands
-----

Data flows from south to north through four bands.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Band
     - Height
     - Contents
   * - drain (north)
     - 14.04 um
     - drain output registers under the ``dr_data`` pins, bank *b*'s 64 bits
       above macro *b*, completion and drain control in the middle
   * - staging row
     - 33.6 um
     - 16 macros in 8 mirrored pairs
   * - resolver and crossbar
     - 39.2 um
     - resolver in the middle, the 512-bit word bus, bank *b*'s select
       logic, write register and bitmap under macro *b*
   * - intake (south)
     - 42.24 um
     - line buffer and list port register in the south rows, word *w* of the
       line under bank *w*, the four list macros as two mirrored pairs in
       the middle above them

The heights follow from the outline. The staging row is one macro high
(33.6 um). The intake band is one macro high plus a strip of 32 rows
(8.64 um) along the south edge, so that the list macros do not cover the
element-list pins in the middle of that edge. The strip holds the line buffer
and the list port register, about 1,280 flip-flops, which as SDFHx1
(0.3645 um\ :sup:`2`) fill about 28% of it. The rest of the core height,
53.2 um, is shared between the crossbar band and the drain band in
proportion to their cell counts. By the plan's unit estimates, with about 300
of each bank slice's cells (the drain output register) in the drain band and
the register block split evenly, these are about 24,600 and 7,600 cells, which
gave about 40 um and 12 um. As built, the drain band is 14.04 um and the
crossbar band 39.2 um.

The crossbar band is not filled to its east end. Each bank's select logic
takes all 16 words of the line from the line buffer, which runs the full
width of the south edge, so the placer draws that logic toward the middle.
The standard cells cover about a third of the area that the macros leave
free, and the placement density target of 0.62 lets the placer pack the band
instead of spreading it. Spreading it does not pay. In placement runs with
targets of 0.52 and 0.45 the band filled the width, but the wire length rose
by 6% and 14% and the worst setup slack after placement fell from 61 ps to
29 ps and 48 ps. On the routed layout of the closure run, the write paths
into banks 14 and 15 keep 133 ps and 168 ps of setup slack at the slow
corner, against 120 ps to 167 ps for the other banks, so the longer wires to
the east end cost no timing that matters.

The AHB slave, the register file, the synchronizers and the credit outputs
sit at the west end of the intake and crossbar bands, beside their pins,
which run from 2.4 um to 82.2 um up the west edge, below the staging row.

Staging row
-----------

The 16 staging macros stand in 8 mirrored pairs, bank 0 at the west end. The
left macro of a pair is placed MY and the right one R0, so the pins of both
face a channel between them that two banks share. The pairs abut back to
back, and the outer macros meet the west and east core edges. The channel
width is

  *c* = (*W* - 16 x 8.36 um) / 8

which is about 6.7 um at the estimate. Rows shorter than 14 um beside a macro
get no well taps, so each channel is covered by a hard placement blockage and
carries routing only. Bank logic sits in the bands above and below the row.
Macros stay in R0 or MY because their pins are on M4 along one side edge.
They obstruct M1 to M4 only, so the word bus, the drain wires and the grid
pass over them on M5 to M7.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Edge
     - Pins
     - Layers
     - Placement and mean pitch per layer
   * - north
     - 1,049
     - M3, M5
     - bank *b*'s 65 pins (64 data bits and one valid bit) above macro *b*,
       control in the middle, about 0.36 um per layer at *W* = 187 um
   * - south
     - 759
     - M3, M5
     - word *w* of ``lr_data`` under bank *w*, element-list pins in the
       middle, about 0.49 um per layer and about 0.26 um in the middle
   * - west
     - 163
     - M4
     - registers, credits, clocks, resets and scan, within the crossbar and
       drain bands, about 0.33 um
   * - east
     - none
     -
     -

The mean pitch per layer is twice the edge length over the pin count. Each
figure is several tracks (M3 0.036 um, M4 and M5 0.048 um).

Metal stack
-----------

A build-time script derives the technology LEF from the installed ASAP7
platform by removing M8, M9, V7, V8 and all layers above them. It writes the
result under ``build/`` and runs from a clean checkout. Signals and the grid
use M1 to M7, and the GDS holds no shape above M7.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1, M2
     - cell rails
   * - M3
     - north and south pins, local routing
   * - M4
     - macro pins, west pins, east-west word bus
   * - M5
     - north and south pins, vertical runs of the word bus, grid straps
   * - M6
     - east-west word bus, grid straps
   * - M7
     - vertical runs of the word bus, grid straps, the block's supply pins

Power grid
----------

The grid has rails on M1 and M2 along the rows and straps on M5, M6 and M7.
The block's supply pins are its M7 straps. Sign-off feeds them at assumed
bump sites, each rail on a 50 um square pitch with VSS 25 um off VDD in x
and in y, and each bump feeds the M7 strap points under its 16 um pad. The
integration notes (section Power) give the block's place on that bump grid,
which puts 12 sites of each rail over the block. The M7 straps of each net
are placed so that at least one lies under each pad of that net.

The static IR drop is at most 3% of the supply on each rail, at the typical
corner with the activity of the workload run. The macro power is taken from
the macro's Liberty as described under Memories, about 5.9 mW per macro, so
the staging row draws about 95 mW in a strip 34 um high and the grid is
densest there. M7 runs north to south, so only M6 can carry the row's current
east or west from the bumps. M6 straps therefore run unbroken across the die
over the staging row (0.16 um at a 1.08 um pitch), over the list band (0.288 um
at 2.16 um) and over the drain band (0.544 um at 2.16 um), and the M7 straps
stand 2.7 um apart. Over the crossbar band the M6 grid is sparser (0.288 um at
10.8 um), because the word bus needs M6 and M7 tracks for its long runs. Dense
M5 straps over each macro reach its M4 supply stripes. With the straps above
them, the west-facing macros (R0) need the outer M5 track 16 to 18 nm outside
their pin edge for the router to reach every pin, so the floorplan places them
to a site that gives it.

Clock tree
----------

``clk`` and ``hclk`` enter on the west edge. The staging and list macros hang
on the register tree, with no tree of their own, and their clock pins are
tapped about 60 ps ahead of the flip-flops that launch into them. This covers
the macros' derated 55 ps input hold, with the 8 ps hold uncertainty, at all
corner without delay chains, as long as the launching flip-flop's
clock-to-output and wire add at least 3 ps. It costs the write and address
paths into the macros 60 ps of setup, of which they have plenty, and gives
the read paths out of the macros 60 ps. The registers on port paths stay
within the sign-off's window around the mean clock arrival, and hold also
closes at the fast corner. The hold buffers of the final layout are classed
by the paths they delay (``make hold-buffers``), and their number is recorded
in each run record.

Stage budgets
-------------

The budgets below hold at the slow corner with 5% derates, early and late,
on cells and nets, 10% on the macros, and a setup uncertainty of 27 ps.
Port budgets count from the mean clock arrival at the registers. *t*\
:sub:`su` is the setup time of the capturing cell and *t*\ :sub:`cq` the
clock-to-output of the launching flip-flop. The derates take 5% of the data
path and of the clock branches that the launch and capture do not share,
which the available time below must also cover.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Path
     - Time available
     - Plan's estimate of the path
   * - ``lr_data``, ``lr_line_id``, ``lr_valid``, ``lr_idle`` to their
       flip-flops
     - 909 - 590 - 27 - *t*\ :sub:`su`
     - about 250 ps left for the wire from the pin, so the flip-flops sit
       beside their pins
   * - ``lr_ready`` from its flip-flop and the core reset's synchronizer
     - 909 - 590 - 27 = 292 ps
     - about 145 ps
   * - element-list inputs to the port register
     - 909 - 400 - 27 - *t*\ :sub:`su` = 482 ps - *t*\ :sub:`su`
     -
   * - ``el_ready``, credits from flip-flops
     - 909 - 400 - 27 = 482 ps
     -
   * - list read, list macros to the list register
     - 909 + 60 - 27 - *t*\ :sub:`su` = 942 ps - *t*\ :sub:`su`
     - about 300 ps, of which 240 ps is the macro
   * - resolver, list register to pass registers
     - 909 - 27 - *t*\ :sub:`cq` - *t*\ :sub:`su`
     - one 16-way priority pick and select per bank
   * - crossbar, pass registers to bank write registers
     - 909 - 27 - *t*\ :sub:`cq` - *t*\ :sub:`su`
     - about 500 ps with repeated bus runs, with edge 6 in reserve
   * - staging write, bank write registers to the macros
     - 909 - 60 - 27 - 55 = 767 ps for *t*\ :sub:`cq` and wire
     - over 600 ps of slack
   * - drain read, staging macros to the drain output registers
     - 909 + 60 - 27 - *t*\ :sub:`su` = 942 ps - *t*\ :sub:`su`
     - about 350 ps, of which 240 ps is the macro
   * - ``dr_ready`` to clock-gate enables and group counter
     - 909 - 450 - 27 = 432 ps, less the enable's setup
     - about 430 ps available by the plan
   * - ``dr_ready`` to the staging read enables
     - 909 - 450 - 27 - 60 - 55 = 317 ps
     - the tightest branch of ``dr_ready``
   * - drain outputs from the drain output registers
     - 909 - 450 - 27 = 432 ps
     -
   * - AHB inputs and outputs on ``hclk``
     - 2,500 - 1,000 - 27 = 1,473 ps
     -

The macro figures rest on its typical-only view and are estimates. Measured
slack is recorded per run.

Release 1.1 functional ECO
==========================

Release 1.1 refuses an access to an offset that holds no register with the
ERROR response. Release 1.0 had been handed off, so the change is made as a
functional ECO on release 1.0's routed database. Release 1.0's bench and
layout scripts stay as they are. The ECO's stage runs at release 1.1's
sign-off commit d098989, since release 1.2 lays the patched copy out anew
(Reset entry at the ports, releases 1.2, 2.2 and 3.4).

Patches
-------

``eco/rtl.patch`` changes the IDLE arm of the register slave's transfer
state, and ``eco/bench.patch`` gives the reference model the new response
and the bench its new tests. Make applies both to a copy of ``rtl/``,
``model/`` and ``tb/`` under ``build/eco1/src``, and the ECO's sign-off
reads the design and bench from that copy. The patched RTL is synthesized
on its own, and the ECO's netlist is proved equal to that synthesis.

Netlist change
--------------

Against release 1.0's synthesis, the patched RTL changes the next state of
three registers only: ``state[0]``, ``state[1]`` and ``request`` of the
register slave. With *refused* = IDLE and ``phase_valid`` and no fabric
reset and ``phase_address`` above 10, the new next states are the old ones
with *refused* ORed into ``state[1:0]`` (IDLE to ERROR_FIRST) and, for
``request``, the old next state unless *refused*, when ``request`` holds.
``state[2]`` is 0 after IDLE either way. The ECO script adds the old
next-state nets as inputs of eight new cells and keeps every old cell:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Cell
     - Type
     - Function
   * - ``eco1_offset_low_gate``
     - OA21x2
     - ``phase_address[2:0]`` at most 2, from the registers' inverted
       outputs
   * - ``eco1_listed_gate``
     - OA211x2
     - ``phase_address`` at most 10
   * - ``eco1_idle_access_n_gate``
     - NAND3x1
     - not (IDLE and ``phase_valid`` and no reset)
   * - ``eco1_refused_gate``
     - NOR2x1
     - *refused*
   * - ``eco1_refused_n_gate``
     - INVx1
     - not *refused*
   * - ``eco1_state0_next_gate``, ``eco1_state1_next_gate``
     - OR2x2
     - old next state or *refused*
   * - ``eco1_request_next_gate``
     - AO22x1
     - *refused* selects ``request``, else the old next state

The script finds every net it reads from the registers' names and checks
the cell types that it expects on the way, so it stops on any other
database. No register is added, so the scan chains are unchanged.

Layout
------

No existing cell moves, and the outline, ports, pins and clock tree stay.
Each new cell is placed in the fill beside the registers it reads (the
offset decode beside the address registers, the rest beside the state
registers): it takes the nearest run of fill cells that is exactly its
width, and the fill under it is removed. Only the 21 nets that gained or
lost a pin lose their wires, and the router routes them again after an
incremental global route. The layout is then extracted as sign-off
extracts it and timed at both corners. A timing round repairs setup below
0 ps, hold below 2 ps and any unbuffered port, as release 1.0's rounds
do, but places its cells into the fill in the same way. It does not swap
port buffers and clock gates to SLVT as those rounds do, since the change
touches no ``clk`` path. The GDS, the
hand-off views and their read-back are built from the ECO's final database.


Speed grade choshi_grc_1200
===========================

Release 2.0 is a faster speed grade of the same block, named choshi_grc_1200.
It runs ``clk`` at 833 ps (1.2 GHz at the slow corner) and drops into release
1.x's slot. Its function, ports, pin positions and order, outline and fabric
clock are release 1.1's, so a vector core built for release 1.x takes it
without change. Only the core clock and the core ports' budgets differ.

What stays
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - choshi_grc_1200
   * - Function
     - release 1.1's, with the ERROR response for an offset that holds no
       register
   * - ``NUM_BANKS``, macros
     - 16, twenty 128x64 register files
   * - Write latency
     - 5 cycles without a conflict, 6 for a line that arrives with its list
       on the same edge
   * - Drain
     - 16 cycles a vector, one beat a cycle under any ``dr_ready`` pattern
   * - Outline, pins, pin order, supply straps
     - release 1.0's (die 197.208 x 133.380 um)
   * - ``hclk``, shift mode, uncertainties, drivers and loads
     - release 1.x's

Clocks and port budgets
-----------------------

Each core-port budget keeps its share of the period, rounded up to the
picosecond. The line response port keeps 65% because the L2 return network's
repeaters take that share of any period. The time left inside the block is
the period less the budget and the 27 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Ports
     - Release 1.x
     - Share
     - Grade
     - Inside the block
   * - ``clk``
     - 909 ps
     -
     - 833 ps
     -
   * - ``lr_*`` in and out
     - 590 ps
     - 65%
     - 542 ps
     - 264 ps
   * - ``el_*`` in and out
     - 400 ps
     - 44%
     - 367 ps
     - 439 ps
   * - ``dr_*`` in and out
     - 450 ps
     - 49.5%
     - 413 ps
     - 393 ps
   * - ``lf_*``, ``vd_*`` out
     - 400 ps
     - 44%
     - 367 ps
     - 439 ps
   * - scan ports, ``rst_n``, ``hresetn`` in the functional mode
     - 450 ps
     - 49.5%
     - 413 ps
     - 393 ps
   * - ``ahb_*`` on ``hclk``
     - 1.0 ns
     -
     - 1.0 ns
     - 1,473 ps

The crossing bound is one period of ``clk``. The grade's constraints are in
``grade1200/constraints``.

Reset pins
----------

``rst_n`` and ``hresetn`` are asynchronous at the pins. While ``test_mode`` is
0, ``rst_n`` reaches only the first stage of its synchronizer, and ``hresetn``
reaches the first stage of its own and the gate that holds ``ahb_hreadyout``
high (Fabric reset above). The reset takes effect at the third edge of its
clock after the pin falls (Core reset above) when the fall arrives within the
pin's budget, 413 ps after the mean clock arrival. The first stage must then
take the fall at the next edge, so the path from the pin to that stage needs
what a synchronous input on the same budget needs: one period less the budget,
the uncertainty and the setup time, with the clock latencies at both ends
counted (393 ps at 833 ps for ``rst_n``, before the setup time). A fall that
comes later is taken one edge later, which the synchronizer allows, so no hold
is checked. The grade bounds each pin by one ``set_max_delay`` of one period
to its first stage, with clock latencies counted, and cuts its hold. Release
1.x's constraints keep ``set_max_delay -ignore_clock_latency`` of one period
from each pin, which drops the capture latency but keeps the reference
register's, so those bounds are tighter than the pins need (Not checked, in
the Integration Notes).

Changes to the RTL
------------------

The grade's RTL is release 1.1's with two units replaced by whole files of
its own in ``grade1200/rtl``. Make copies release 1.1's patched RTL, model
and bench into ``build/g1200/src`` and puts these files over it. Neither
change adds a cycle of latency.

Release 1.1's RTL was first synthesized with the grade's constraints and
placed and routed on release 1.0's floorplan. Its setup slack at the slow
corner, in the functional mode with the scan flip-flops, clock gates, 5%
derates and the uncertainty, was:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path class
     - Placed
     - After global route
     - Final
   * - ``lr_valid`` to the line buffer's clock-gate enables
     - +93.7 ps
     - -53.8 ps
     - -2.0 ps
   * - ``dr_ready`` to the output lanes' clock-gate enables
     - +143.8 ps
     - +29.5 ps
     - +65.3 ps
   * - ``dr_ready`` to the staging read enables
     - +77.8 ps
     - +37.0 ps
     - +38.9 ps
   * - ``rst_n`` to its synchronizer
     - +298.9 ps
     - +2.1 ps
     - +21.8 ps
   * - every other class
     - +26.4 ps or more
     - +5.8 ps or more
     - +10.2 ps or more

At placement the clocks are ideal, so a clock gate's enable, whose clock pin
is earlier than its registers' once the tree is built, shows no miss there.
After global route the clocks propagate through the built tree and the wires
are estimated from the placement. The final layout is timed on sign-off's
extraction.

The intake's clock-gate enables came from ``lr_valid``, which arrives 542 ps
into the cycle. Each line buffer entry's gate now opens from registered
state alone (``ready_q``, the flush flag and the write pointer), and the
entry takes the port in every cycle in which a line could be pushed into it.
``entry_valid`` still marks a line only on a push. The entry under the write
pointer is free whenever its gate opens, because ``ready_q`` is high only when
the buffer has room at the coming edge.

In release 1.x, ``dr_ready`` drives the staging read enables, the queue pop,
the output lanes' clock-gate enables and a 34-bit next-state select. These
paths met in the trial, but their required times move with the clock tree
and with the hold delay cells that the input's zero minimum delay calls for,
so the grade takes ``dr_ready`` off all of them. At 16 banks it reaches
flip-flop data inputs only. The pins are a 2:1 multiplexer of two entries,
the drain output register or the beat that the staging macros hold, with the
select from a flip-flop. Lane *d* of the held beat is macro *d*'s read data.
A small register beside it holds the held beat's valid bit, vector, group and
element-valid bits, which are taken from the bitmaps at the read (the drain's
``held_address`` output carries the row being read). The macros read only
while the select points at the held beat and the drain is enabled. If a beat
is still held then, it is copied into the output register at the same edge.
``dr_ready`` decides only where the select points next, at the new held beat
if the shown one was taken or at the copy if it was not. A beat is therefore
never overwritten before it is copied, each beat is shown once and in order,
and one beat leaves in every cycle in which ``dr_ready`` is high. The pins
change only when a beat is loaded, so they hold while ``dr_valid`` is low.
The select leaves the output register only while the drain enable in
``CTRL`` is set, so no new beat appears while it is clear. A beat already
shown may still be taken, and ``dr_valid`` then falls. The select is copied
per lane (16 flip-flops, each driving 65 multiplexers) and for the macro
read enable, and the read row is copied for the macros' address pins and
for the bitmaps. The multiplexers and copies add about 160 um\ :sup:`2` at
synthesis. The first beat of a vector leaves one cycle earlier than in
release 1.x, since it is shown straight from the macros. Below 16 banks a
beat takes two reads, and the grade keeps release 1.x's drain there.

The intake change alone brought the worst slack after global route to +11.5
ps (``dr_ready`` to the lanes' clock-gate enables) and +23.3 ps on the final
layout. The drain change alone left the intake's miss (-68.6 ps after global
route) and gave +1.9 ps on the final layout. With both, the worst path after
global route was ``rst_n`` to its synchronizer at +5.9 ps, and on the final
layout it was the same path at +8.4 ps. Each figure is one run of the flow,
whose placement varies with the netlist by about 20 ps on the tightest paths.

Layout
------

The outline, rows, macro positions, bands, grid and pin map are release
1.0's figures, taken as fixed. The floorplan takes release 1.0's core
(192.888 x 129.060 um) instead of deriving it from the netlist, and every
other step derives the same positions from it. Release 1.0's layout scripts
and settings build the grade through variables whose defaults are release
1.0's, with ``grade1200/settings.tcl`` read last for the grade's folders,
netlist, constraints and fixed core. The grade builds into ``build/g1200``.

The grade's netlist fills 46.43% of the core after the scan swap, against the
46% that sized release 1.0's. The drain band holds the multiplexers. In a
placement trial its cells took 30.7% of the band's free rows, against 26.0%
for release 1.1's RTL placed the same way, well below the placement density
of 0.62. Scan, grid, placement, clock tree, routing and the timing rounds on
sign-off's extraction are release 1.0's flow with the grade's period and
budgets.

The grade's layout, built from a clean checkout of commit 2ec3992, was signed
off with setup +7.8 ps at SS (the reset pin into its synchronizer), hold +1.8
ps at FF, a static drop of 2.28% on VDD and 2.49% on VSS, 44,272 placed cells
and 49.9% utilization after routing.

Release 2.1 power recovery
==========================

Release 2.1 is release 2.0 with the clock of each register-file port gated
by that port's enable. Function, registers, ports, pin positions and order,
outline, macro positions, clocks, port budgets, write latency and drain are
release 2.0's, and release 1.1's testbench is the judge of the function. It
replaces release 2.0 in ``grade1200``.

Macro power
-----------

The macro's Liberty (typical view) charges 1.345 pJ on each rising and each
falling edge of ``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in``
are. A port with a free-running clock therefore draws 2.69 pJ a cycle, 3.23
mW at 1.2 GHz. In release 2.0 both pins of every macro are on ``clk``, and
the 40 clock pins draw 129 mW of the block's 158.0 mW. Leakage and the data
pins add about 3.6 mW over all 20 macros.

The ports are used in far fewer cycles. The grade's own clock bench counts,
at every ``clk`` edge of ``test=workload`` (release 1.1's bench at 833 ps,
3,444 cycles in the simulator), the edges at which each port's enable is
high:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Port
     - Ports
     - Enabled edges
     - Duty
   * - staging read (``ren``)
     - 16
     - 33,792
     - 60.7%
   * - staging write (``wen``)
     - 16
     - 31,444
     - 56.5%
   * - list store read
     - 4
     - 9,252
     - 66.5%
   * - list store write (``take``)
     - 4
     - 9,252
     - 66.4%

With each port clocked only at those edges the macros are expected to draw
16 x 3.23 x (0.607 + 0.565) + 4 x 3.23 x (0.665 + 0.664) + 3.6 = 81.3 mW,
and the block about 107 mW. Gating the staging macros alone would leave about
115 mW, so the list store's ports are gated too.

Gating structure
----------------

``grc_regfile_128x64`` holds two ``grc_clock_gate`` cells, one per port.
The read gate takes ``clk`` and ``ren`` and drives ``rclk``, the write gate
takes ``clk`` and ``wen`` and drives ``wclk``, and both have ``scan_en`` as
test enable like every other gate of the block. ``ren_in`` and ``wen_in``
stay connected, so the macro acts exactly as with a free clock: it does
nothing at an edge without its enable. The staging unit, the list store and
the top carry ``scan_en`` to the wrapper. The grade's versions of these four
units are whole files in ``grade1200/rtl``.

Every enable comes from flip-flops, and the path report confirms it for each
class (``make g1200-classes``, class ``macro gate``):

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Gate
     - Enable
     - Launched by
   * - staging read, 16
     - the drain's read enable (read select, drain enable, beat valid)
     - ``u_drain``, ``u_csr.control``
   * - staging write, 16
     - the bank's write enable
     - ``u_bank[*].write_enable``
   * - list store read, 4
     - the intake's list read enable
     - ``u_intake`` stage and entry registers
   * - list store write, 4
     - ``take``
     - ``u_list_store`` port registers

No cycle of latency is added. The gate's latch passes the enable that is
set up before the edge, which is the value the macro samples at that edge.

Clock tree
----------

The macro pin is 25 fF, which the gate's ICGx1 cannot drive within the
library's 320 ps transition at SS, and the flow does not resize gates.
Each gated pin is therefore a net of its own, driven by the macro clock
buffer (BUFx8) beside the pin, which the gate beside it feeds. The tree stage
takes the gates out of the tree while it is built, as it takes ungated
macro pins, and then gives each register file one more macro clock buffer
beside the tap's driver, which feeds both gates. The tap rule is release
1.0's: the net above the nearest launching flip-flop that is early enough,
moved up one level where the lead at ``rclk`` falls short of 50 ps and the
move does not overshoot 100 ps. The buffer at the tap keeps the tree's upper
nets, which the tree builder balanced without the macros, down to one short
stub per register file. With a wire from the tap to each gate (20 to 150 um)
the line port's capture registers sat about 16 ps ahead of the mean clock
arrival at SS and behind it at FF, and its tightest data paths met setup at
sign-off by 0.7 ps with hold at +2.0 ps. A pin without a gate of its own keeps release 1.0's structure, so
release 1.0's layout is unchanged.

The path from a gate's enable register to the gate has about 130 ps less
than a period, because the gate's clock leads the launching flip-flops by
the macro clock lead plus the gate and buffer delays, and the gate's enable
setup time comes off the rest. The worst enable class, the intake's list
read enable into the list store's read gates, met by +50.7 ps after global
route and +77.3 ps on the final layout.

The grade's ECO rounds repair setup to +5 ps rather than 0. The line port's
tightest paths carry the delay cells of their hold at FF, and a repair that
stops at zero leaves no margin between the flow and sign-off.

Power and timing
----------------

Release 2.1 was signed off from a clean checkout of commit 17d19eb. The
power is sign-off's, at TT on ``test=workload`` at 833 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
     - Expected
   * - block power
     - 158.0 mW
     - 104.9 mW
     - about 107 mW
   * - register files
     - 132.6 mW
     - 80.5 mW
     - 81.3 mW
   * - clock network
     - 5.9 mW
     - 5.4 mW
     -
   * - sequential cells
     - 9.5 mW
     - 9.6 mW
     -
   * - combinational cells
     - 9.9 mW
     - 9.5 mW
     -
   * - static drop, VDD / VSS
     - 2.28% / 2.49%
     - 1.70% / 1.53%
     - lower, bar 3%
   * - setup at SS
     - +7.8 ps
     - +4.1 ps
     -
   * - hold at FF
     - +1.8 ps
     - +2.1 ps
     -

The 40 gates add 0.5 mW. The worst setup path is ``lr_valid`` into the line
buffer's ready register, whose hold delay cell on the port net serves the
other branches of ``lr_valid``. Under the bound of Reset pins above,
``rst_n`` meets by +247.3 ps and ``hresetn`` by +1,944.3 ps.

Derivative choshi_grc_b12
=========================

choshi_grc_b12 is a smaller part for a vector core that needs less gather
bandwidth. It has release 1.1's function (release 1.0's RTL with the release
1.1 ECO patch) and runs at the requirements' 1.1 GHz (909 ps at SS), with
``NUM_BANKS`` at 12, the low end of the accepted range. It contains 16
register-file macros, 12 for staging and 4 for the element lists, and has an
outline, pin map and bump origin of its own. It is built beside releases 1.x
and 2.x, from sources in ``b12/`` into ``build/b12``, and never over them.
It is released as release 3.0, signed off from a clean checkout (Status,
below).

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - choshi_grc_b12
   * - ``NUM_BANKS``, macros
     - 16, twenty 128x64 register files
     - 12, sixteen 128x64 register files
   * - Rows per vector, vector capacity
     - 16, 8
     - 22, 5
   * - ``CONFIG``
     - 0x00081010
     - 0x0005160C
   * - Element writes a cycle, at most
     - 16
     - 12
   * - Drain
     - one beat a cycle, 16 cycles a vector
     - one beat every second cycle, 32 cycles a vector
   * - Sustained line rate, at most
     - 100% of cycles
     - 68.75% of cycles
   * - Die
     - 197.208 x 133.380 um
     - 181.062 x 122.580 um
   * - ``dr_data`` pin order
     - lane *b* above macro *b*
     - lane groups above their banks
   * - ``lr_data`` pin order
     - word *w* under bank *w*
     - words evenly along the south edge
   * - M7 straps
     - 0.544 um at 2.7 um
     - 0.544 um at 2.16 um
   * - VDD bump origin
     - (12, 8) um
     - (28, 24) um
   * - Ports, registers, clocks, port budgets, clock tree
     - release 1.1's
     - release 1.1's

Sizes and rates
---------------

At 12 banks ROWS = ceil(256 / 12) = 22, so the vector capacity is
floor(128 / 22) = 5 and the five vectors use 110 of the 128 rows (Sizing with
NUM_BANKS). Lists for vector IDs 5 to 7 are dropped with ``ERR[3]``. A pass
writes at most 12 elements, one a bank. A group of 16 consecutive elements
holds two elements of four of the banks. Each group is therefore read in two
passes, a beat leaves at most every second cycle, and a vector drains in 32
cycles.

A line is taken in the cycle in which it is offered when its elements fall in
distinct banks and the line buffer has room, as at 16 banks. Over many
vectors the drain sets the rate. A vector needs at least ceil(256 / 12) = 22
lines of distinct-bank elements, and the drain retires one vector every 32
cycles, so in steady state at most 22 / 32 = 68.75% of cycles can take a
line. The bound holds over long runs. The workload measures 1,200 cycles
after a warm-up of 64 lines, and lines of vectors that are in flight at the
window's end, up to 5 x 22 = 110 of them, count without their drain: up to
9 points more over such a window. The workload's 72% below stays within that
margin; the figure was not split into the two parts by a run. The
derivative's goals are below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Goal
     - Bound
     - Sign-off
   * - line acceptance, lines of distinct-bank elements taken in the cycle
       offered
     - 100%
     - 100%
   * - sustained line rate
     - at least 68%
     - 72%
   * - write latency
     - at most 6 cycles
     - 5 cycles
   * - drain of one vector
     - at most 32 cycles
     - 31 cycles
   * - drain period, one vector to the next while ``dr_ready`` is high
     - at most 32 cycles
     - 32 cycles
   * - die area
     - at most 22,195 um\ :sup:`2`
     - 22,194.6 um\ :sup:`2` by the floorplan

Changes to the RTL
------------------

The derivative's RTL is release 1.1's patched RTL with the drain unit replaced
by a whole file of its own in ``b12/rtl``. Make copies release 1.1's patched
RTL, model and bench into ``build/b12/src``, applies the derivative's bench
patch, puts the drain over the copy and sets the top's ``NUM_BANKS`` default
to 12.

Below 16 banks the drain output register loads a beat in two passes. The
first pass loads the lanes whose elements lie in the group's lower row and
marks the beat partial, and the second loads the other lanes and raises
``dr_valid``. In release 1.1 the second pass loaded whether or not the drain
enable was set. A ``CTRL`` write that cleared the drain enable between the two
passes therefore let the half-loaded beat complete, and ``dr_valid`` rose at
the edge after the write, from which the Interface Specification holds it low.
The derivative's drain takes the enable into the second pass as well. A
half-loaded beat then waits in the output register, with the staging macros
holding the second pass, until the drain is enabled again. At 16 banks no beat
is partial, and the two forms are the same. No cycle of latency is added.

Vector IDs above the capacity
-----------------------------

At 12 banks the vector capacity is 5, while ``el_vector_id`` keeps its three
bits, so the per-vector arrays of the list store and the completion unit have
five entries and are indexed by IDs that can reach 7. Synthesis warns at each
such read (``tools/`` keeps the log's lines). The refusal path keeps every one
of them from acting on an ID of 5 to 7.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Read
     - Why an ID of 5 to 7 changes nothing
   * - list store, ``vector_accepting`` by the list's vector ID
     - The list's vector ID is compared with the capacity first. Both terms
       that use the read, the list's action (``act``, and from it
       ``take``) and the closed-vector flag, are gated by that comparison,
       which is false for IDs 5 to 7. The list then stores nothing, sets no
       list-valid bit, sends no update to the completion unit and raises
       only ``ERR[3]``.
   * - completion unit, ``state``, ``listed`` and ``written`` by the vector
       of the last write
     - The vector ID is registered in every cycle from the resolver's pass,
       and its register has no reset, so between passes it can hold any
       value. The completion term that reads the three arrays is gated by
       the registered write valid. A pass is issued only for a line whose
       list-valid bit is set, and only a taken list sets it and stores its
       vector ID in the list macro, so a valid write always carries an ID
       below the capacity.
   * - completion unit, the same arrays by the vector of the last list
       (the same three reads in the closing term, which synthesis does not
       list again)
     - The vector ID is registered in every cycle from the list port
       register. The closing term is gated by the registered ``act`` and
       ``el_last``, and ``act`` is low for IDs 5 to 7.

Both terms feed only the vector's move to draining and the drain queue
(its entry, tail and count), so with their gates low no state, counter or
output takes a value from the out-of-range read, in simulation (where it
reads unknown) or in the netlist (where it may read anything). Staging rows
follow from the same path: a write's row is the vector ID times 22 plus a row
of at most 21, so rows 110 to 127 are never written. The RTL therefore stays
release 1.1's. ``make b12-xcheck-refused`` runs the four-state check with
lists for vector IDs 5 to 7, with and without ``el_last``, each followed by a
line for its line ID (Verification document, Derivative choshi_grc_b12).

Constraints
-----------

The clocks, port budgets, uncertainties, drivers and loads are release 1.x's
(Interface Specification, Ports). The reset pins are bounded as Reset pins
(under Speed grade choshi_grc_1200) derives, by one ``set_max_delay`` of one
period to the first stage of each synchronizer with both clock latencies
counted and no hold check, as release 2.1 does. Every other constraint,
crossings and shift mode included, is release 1.x's. The derivative's
constraints are in ``b12/constraints``, and ``b12/settings.tcl`` is read after
the flow's settings for its folders, netlist, constraints, outline, staging
row, grid and placement density.

Outline
-------

The outline follows the rules of Outline above, with 16 macros in place of
20:

  *A* = (*A*\ :sub:`cells` + 16 x 8.36 um x 33.6 um) / 0.46

The macros take 4,494.3 um\ :sup:`2`. The core is derived from the netlist on
which the plan was drawn and is then taken as a fixed figure, as the grade
takes release 1.0's core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan's netlist
     - Netlist as synthesized
   * - cell area
     - 4,545.5 um\ :sup:`2`
     - 4,598.1 um\ :sup:`2`
   * - growth at the scan swap
     - 536.6 um\ :sup:`2`
     - 536.6 um\ :sup:`2`
   * - core area *A*
     - 20,818.5 um\ :sup:`2` by the formula
     - 20,901.5 um\ :sup:`2` laid out
   * - utilization
     - 46%
     - 46.07%

*W* = sqrt(1.5 *A*) = 176.71 um is rounded up to 3,273 sites (176.742 um), and
*H* = *A* / *W* is rounded up to an even 438 rows (118.260 um). With the
2.16 um margin the die is 181.062 x 122.580 um, 22,194.6 um\ :sup:`2` with an
aspect ratio of 1.477, about 16% less than release 1.0's. The floorplan check
judges the utilization of the synthesized netlist in this core against
46 +- 1%.

Bands
-----

The bands keep release 1.0's order from south to north. Coordinates are
measured from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Band
     - y (um)
     - Height
     - Contents
   * - drain (north)
     - 103.30 to 120.42
     - 17.1 um
     - drain output registers under their lane groups' pins, drain control
       and completion in the middle
   * - staging row
     - 69.70 to 103.30
     - 33.6 um
     - 12 macros in 6 mirrored pairs, one strip of cells in the middle
   * - crossbar
     - 47.76 to 69.70
     - 21.9 um
     - resolver, word bus, bank select logic, write registers and bitmaps
   * - intake (south)
     - 2.16 to 47.76
     - 45.6 um
     - a south strip of 12.0 um, then the four list macros (14.16 to 47.76)
       as two mirrored pairs in the middle, x 66.42 to 114.47

The drain band's height centres the staging row between the bump rows at
y = 74 and 99 um (Power grid and bumps below). The list macros stand 12.0 um
above the core's lower edge (release 1.0: 8.64 um) for the VSS drop at the
south edge. The crossbar band takes the rest of the height, 21.9 um against
release 1.0's 39.2 um. The placement density target is 0.55 (release 1.0:
0.62), because at 0.62 the cells between the list macros and the staging row
overflowed the router's capacity.

Staging row
-----------

The 12 staging macros stand in six mirrored pairs, MY on the left and R0 on
the right so that the pins of a pair face its channel. West to east the banks
are 0, 4, 8, 1, 5, 9, then the strip, then 2, 6, 10, 3, 7, 11, which makes the
pairs (0, 4), (8, 1), (5, 9), (2, 6), (10, 3) and (7, 11) and puts the three
banks of each lane group side by side. The channel is release 1.0's 7.391 um
and carries routing only under a hard placement blockage.

The macros and channels take 12 x 8.36 + 6 x 7.391 = 144.7 um of the core's
176.742 um. The rest is one strip of standard cells between the third and the
fourth pair, at x = 74.73 to 106.60 um (31.9 um) once the macros stand on
sites that give their pins an M5 track (Power grid). The strip is in the
middle because the drain's read control and the completion logic sit there
and reach all 12 banks within half the row, and it joins the crossbar band to
the drain band. Its rows get well taps, since the strip is wider than 14 um.

Lane groups
-----------

Element 16 *g* + *l* of a vector sits in bank (16 *g* + *l*) mod 12 =
(4 *g* + *l*) mod 12. Lane *l* therefore reads only banks *l* mod 4,
*l* mod 4 + 4 and *l* mod 4 + 8, and each bank's 64-bit read bus feeds four
lanes. Lanes that read the same banks form a group.

.. list-table::
   :header-rows: 1
   :widths: 12 24 18 46

   * - Group
     - Lanes
     - Banks
     - First to last ``dr_data`` pin, x (um)
   * - 0
     - 0, 4, 8, 12
     - 0, 4, 8
     - 2.22 to 38.27
   * - 1
     - 1, 5, 9, 13
     - 1, 5, 9
     - 38.41 to 90.44
   * - 2
     - 2, 6, 10, 14
     - 2, 6, 10
     - 90.64 to 142.62
   * - 3
     - 3, 7, 11, 15
     - 3, 7, 11
     - 142.81 to 178.81

Each group's pins stand above its three banks, which keeps every drain wire
local. The two middle groups share the strip's width. In lane order, release
1.x's pin order, all 768 read-bus bits of the row would cross the middle of
the north region, which has about 670 east-west tracks. A global route of the
same netlist with the pins in lane order (``make b12-lane-order``) left an
overflow of 879 tracks on 796 gcell edges and 11% more wire, against 45
tracks on 43 edges in group order (the first full pass's global route).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Edge
     - Pins
     - Layers
     - Placement
   * - north
     - 1,049
     - M3, M5
     - each group's 256 ``dr_data`` pins on M5 and its 4 ``dr_elem_valid``
       pins on M3, spread evenly over the group's span, ``dr_valid``,
       ``dr_vector_id``, ``dr_group`` and ``dr_ready`` on M3 in the middle
       60% of the edge
   * - south
     - 759
     - M3, M5
     - word *w* of ``lr_data`` on M5 over *w* / 16 to (*w* + 1) / 16 of the
       core width, ``lr_*`` and ``el_*`` control on M3 in the middle 60%
       (x = 37.7 to 143.3 um)
   * - west
     - 163
     - M4
     - registers, clocks, resets, scan and test, credits, below the staging
       row as in release 1.x
   * - east
     - none
     -
     -

Within a group the 64 bits of lane *g* come first, then those of *g* + 4,
*g* + 8 and *g* + 12, each lane in its own quarter of the span with bit 0 at
the west end. The mean ``dr_data`` pitch is about 0.14 um in the outer groups
and 0.20 um in the middle ones.

Power grid and bumps
--------------------

The grid follows release 1.0's rules (Power grid) on the new outline. Rails
run on M1 and M2, the M5 straps are 0.12 um at 5.4 um, and the macros keep
release 1.0's M5 grids. M6 is dense over the list band (0.288 um at 2.16 um),
the staging row (0.16 um at 1.08 um) and the drain band (0.544 um at
2.16 um), and sparse elsewhere (0.288 um at 10.8 um). The M7 straps are
0.544 um wide at a 2.16 um pitch (release 1.0: 2.7 um), which lowers the drop
at the far sides of the die. The block's supply pins are its M7 straps.

The bumps are assumed as for release 1.0, each rail on a 50 um square pitch
with VSS 25 um off VDD in x and y, and 16 um pads. On this die release 1.0's
origin (12, 8) um would give VDD 12 sites and VSS 6. Equal counts come only
with 8 sites a rail in two rows, and the derivative's origin is a VDD site at
(28, 24) um from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Rail
     - x (um)
     - y (um)
     - Sites
   * - VDD
     - 28, 78, 128, 178
     - 24, 74
     - 8
   * - VSS
     - 3, 53, 103, 153
     - 49, 99
     - 8

The staging row is centred between the rows at y = 74 and 99 um, which puts
pads of both rails over it. The far sides are the drain band for VDD, whose
nearest row is at y = 74 um, and the south strip with the list macros for
VSS, whose nearest row is at y = 49 um.

The drop was solved ahead of the final layout with the flow's power-grid
analysis on trial layouts of the derivative, with the instance powers of
release 1.0's sign-off report matched by instance name or by cell (118.8 mW in
all).

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Grid
     - Trial layout
     - VDD
     - VSS
   * - release 1.0's M7 pitch and list lift
     - global placement, no tree
     - 16.3 mV (2.33%)
     - 20.5 mV (2.93%)
   * - M7 at 2.16 um, list lift 12 um
     - clock tree built
     - 15.7 mV (2.24%)
     - 20.1 mV (2.87%)
   * - M7 at 2.16 um, list lift 12 um
     - final layout, sign-off
     - 11.3 mV (1.61%)
     - 16.7 mV (2.39%)

The bar is 3% of the 0.70 V supply (21.0 mV). The two trials stand at
different stages of the flow, and the table does not separate the grid's
share of the change from the tree's. VSS is within 0.9 mV of the bar on the
trial, and sign-off's figure on the final layout decides.

Clock tree and power
--------------------

The clock tree is built as in release 1.x (Clock tree). The macros hang on
the register tree, with their clock pins tapped ahead of the flip-flops that
launch into them: 53.1 to 101.2 ps in the tree stage's report of the first
full pass.

The macros are not gated in release 1.x's RTL, and each draws its Liberty's
clock charge at any activity (Memories). The 16 register files are expected
to draw about 6.1 mW each, 97 mW together, and the cells about 21 mW. The
block is therefore expected at about 118 mW, against release 1.0's 144.2 mW.
Sign-off's figure on the workload at TT in release 3.0 is 115.2 mW,
97.5 mW of it in the register files and 4.1 mW in the clock network.

Status
------

The derivative's sign-off configuration takes its own locked limits (the
requirements' clocks and budgets at 909 ps, the 3% drop, M7 as the top layer
and the goals above) and compares its port list with release 1.0's final
layout. Release 3.0 was signed off from a clean checkout of commit b9d6931,
with the bench patch in the locked limits: ``make signoff-b12`` ended in
SIGNOFF PASS, and the same checkout then passed the sign-offs of releases
1.0, 1.1 and 2.1. The derivative's final layout is the first full pass's
(the same final DEF), so its figures are those of that pass, and they are
below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - choshi_grc_b12
   * - setup slack, functional mode, SS
     - +16.4 ps
   * - hold slack, functional mode, FF
     - +1.8 ps
   * - setup and hold slack, shift mode
     - +6,051.7 ps at SS, +1.8 ps at FF
   * - static drop, VDD and VSS
     - 1.61% and 2.39%
   * - power on the workload, TT
     - 115.2 mW
   * - placed cells, utilization after routing
     - 38,445, 49.7%
   * - router violations, DRC violations
     - 0, 0 (deck on 50 of the die's 247 windows)
   * - die
     - 181.062 x 122.580 um (22,194.6 um2)
   * - mutants caught, coverage of lines and branches
     - 27 of 30 (20 of 20 in control logic), 99.57% and 99.43%

Spare cells and revision cells (release 3.1)
============================================

Release 3.1, ``choshi_grc_b12_spares``, is the derivative's base for changes
in metal alone: release 3.0's function, ports, pins, pin order, outline,
bumps and grid, with spare-cell islands over the standard-cell area and the
revision of ``ID`` in tie cells. A later fix to the part in volume can then
keep the base layers (cells and their places, fill, taps and decaps) and
change only wires and vias. It is built from ``b12_spares/`` into
``build/b12_spares``, beside the derivative, and never over it.

Revision cells
--------------

``ID[7:0]`` is the revision (Interface Specification, Releases 3.1 and 3.2 of
the derivative). The register unit takes it from ``grc_revision``, a wrapper
like the clock gates' and the macros': for each bit a tie-high and a
tie-low cell (``TIEHIx1``, ``TIELOx1``, regular threshold), the bit's net on
one of them and the other's output open. Release 3.1 reads 0x01, as releases
1.0 to 3.0 do. Setting a bit to the other value is moving its readers from one
tie's output to the other's, a change of metal and vias only, with no timing
arc and no effect on scan capture.

Synthesis keeps all 16 cells (a ``dont_touch`` attribute on each instance in
the wrapper), and the read multiplexer reads the tie outputs, not constants.
The layout sets them and their output nets dont_touch before global
placement, so that the placement stage's tie-fanout repair, which gives every
other tie load a tie cell of its own, passes them over. After global
placement they stand beside the register unit's read multiplexer: at the
median of the cells that read them, each bit's pair side by side, bits 0 to 3
in one row and 4 to 7 in the next, FIXED, and legalization places the logic
around them.

Island mix
----------

Each island holds one cell of each kind below, two of NAND2 and NOR2, and two
tie-low cells, all of the regular threshold, the design's main flavor (87% of
the synthesized cells), and all allowed by the flow's dont-use list (no ``xp`` or ``x1p``
cell, no ``DFFHQx4``, no ICG):

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Row
     - Cells
     - Width
   * - first
     - ``DFFHQNx1``, ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``OAI22x1``,
       ``TIELOx1``
     - 3.51 um (65 sites)
   * - second
     - ``NAND2x1`` (2), ``NOR2x1`` (2), ``AND2x2``, ``OR2x2``, ``INVx1``,
       ``INVx4``, ``BUFx2``, ``BUFx4``, ``TIELOx1``
     - 3.24 um (60 sites)

That is 15 spare cells and two ties an island, 1.82 um\ :sup:`2`. The 16
inputs of each row are tied low by that row's tie cell, over a net of the
island's own (``spare_NN_tied_a`` and ``_b``); the spare cells' outputs are
open. Cells are named ``spare_NN_kind``.

Grid and count
--------------

The islands are made in a stage of their own after the scan swap and before
global placement (so logic places around them), by query of the rows, the
placed taps and end caps, the macros with their 1.08 um halo and the
placement blockages over the pin channels. The grid's columns are spread
evenly across the core, round(176.742 / 20) = 9 of them, 19.6 um apart. Its
lines are spread evenly over each band that the staging row leaves:
ceil(height / 20) lines in the band below it (4 lines, 16.6 um apart) and in
the drain band above it (1 line), and one line at the middle of the staging
row's own band, where the row's strip of cells (29.7 um of rows between the
pairs) takes ceil(29.7 / 20) = 2 columns. A grid point that lies on free row
sites gets an island at the nearest free spot within half a pitch; points in
a macro, halo or channel get none. Then, while a row site lies more than 15 um
from every island centre (judged every 0.54 um along each row), an island is
added at the free spot nearest the farthest such site.

On the derivative's rows this gives 41 islands on the grid (none in a macro,
halo or channel, two in the staging row's strip) and 2 added beside the list
macros: 43 islands, 645 spare cells and 86 ties, 731 cells in all. The
floorplan check finds the largest distance from any row site centre to the
nearest island centre exactly (at the row ends and beside the changes of
nearest island along each row): 14.97 um.

Area: 43 x 1.82 = 78.4 um\ :sup:`2` of spare cells and ties, and 0.7 um\
:sup:`2` of revision cells, 0.38% of the core. The die is unchanged. The
floorplan check's utilization after the islands are made is 46.30%, within
46 +- 1%.

What holds them
---------------

No repair, tie-fanout, tree or ECO stage may resize, move, remove or
reconnect a spare or revision cell, and none does:

* every spare and revision cell is FIXED, so placement, legalization and the
  ECO rounds move none;
* the spare logic gates, the ties and the revision cells are dont_touch, and
  so are the tie nets and the revision nets, so no repair resizes, removes or
  buffers them, and the tie-fanout repair passes their ties over (its log
  names the 86 island ties as kept);
* the spare flip-flop is not dont_touch, since a dont_touch flip-flop stops
  the tree builder: FIXED holds it, and with its clock pin tied low it is no
  sink of the tree;
* the tie and revision nets are routed like any signal net.

The floorplan check reads this on the placed and on the final layout,
against the stage that placed the revision cells (the scan stitch, after
which no stage may touch them): the island count and the same cells as
then, the mix, the largest distance, every input on its island's tie and
every output open, FIXED, each cell's cell, place and pins unchanged, and
the revision cells' ties and value. Each item has a planted fault that fails
it.

The spare flip-flop
-------------------

The flip-flop (``DFFHQNx1``) is made after the scan swap, so it stays plain,
and the stitch and the floorplan check's scan item leave out cells named
``spare_*`` by name: a spare flip-flop has its clock tied low and belongs to
no chain until a change uses it. The scan figures count the functional
registers (7,361). The flow's own constraints check takes the spare
flip-flops' clock pins, and only those, as unclocked. A later change that
uses a spare flip-flop connects its clock and adds a sink to the tree, which
that change lists under its frozen table's except.

Release 3.2's change
--------------------

Release 3.2 refuses a write to ``ID``, ``OCCUPANCY`` or ``CONFIG`` and reads
``ID`` as 0x47524302 (Interface Specification). In the RTL the refusal is one
more term of the register port's IDLE arm:
``phase_valid && (core_in_reset || phase_address > 10 || read_only_write)``
with ``read_only_write = phase_write & (phase_address in {0, 8, 9})``, and the
revision wrapper's value 0x02. In gates, on 3.1's synthesized netlist, the
term is IDLE, ``phase_valid``, ``phase_write``, the decode (address bits 5,
4, 2 and 1 low, and not bit 3 low with bit 0 high) and the fabric reset low,
built from the phase and state registers' inverted outputs; it sets
``state[1]`` and ``state[0]`` (IDLE to ERROR_FIRST) and keeps ``request``,
as the RTL's refusal arm does. The revision moves bit 1's reader to its
tie-high and bit 0's to its tie-low. The mapped draft is in
``b12_eco1/eco_draft.tsv``, with its counts in its head: 14 spare cells in two
islands, 19 cells whose connections change and 38 nets.

Status of release 3.1
---------------------

Release 3.1's sign-off configuration takes its own locked limits (the
derivative's, with a comment of its own) and release 3.0's final DEF as the
start of its frozen check, which keeps the ports, pin shapes, pin order and
outline. Release 3.1 was signed off from a clean checkout of commit cd7e8e2:
``make signoff-b12-spares`` ended in SIGNOFF PASS, on the development build's
final DEF, and rebuilt release 3.0's final DEF unchanged. Its figures are
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 3.1
     - release 3.0
   * - setup slack, func, SS / TT / FF
     - +11.5 / +87.0 / +130.2 ps
     - +16.4 ps at SS
   * - hold slack, func, FF / TT / SS
     - +2.1 / +3.0 / +5.9 ps
     - +1.8 ps at FF
   * - setup and hold slack, shift
     - +5,908.6 ps at SS, +2.1 ps at FF
     - +6,051.7 ps, +1.8 ps
   * - static drop, VDD and VSS
     - 1.61% and 2.48%
     - 1.61% and 2.39%
   * - power on the workload, TT
     - 115.0 mW
     - 115.2 mW
   * - placed cells without fill, taps and decaps
     - 38,152, of them 731 spare cells and ties and 16 revision cells
     - 38,445
   * - utilization after the islands, routed
     - 46.30%, 50.0%
     - 46.07% after the scan swap, 49.7%
   * - islands, farthest row site
     - 43, 14.97 um
     -

Release 3.2 on the routed database
----------------------------------

Release 3.2 is release 3.1's final database with the change table applied in
wires and vias. Its cells, their places, the fill, the clock tree and the
layers M6, V6 and M7 are release 3.1's, so that a revision of the part orders
the masks from M2 to M5 and from V1 to V4 only (the list below). Release 3.1
rebuilds to its final DEF (md5 a3109115) from the committed files, and the
ECO stage starts from that database.

The stage runs in four steps, each with its own database or DEF in
``build/b12_eco1/pnr``:

#. The table is checked against 3.1's database before anything changes. A
   cell, pin or net that the database lacks, a spare input that is not on
   its island's tie net, a spare that is already in use (an input off its
   ties, its output on a net, or a pin that an earlier row takes), a spare
   whose output the table leaves open, a new net without a load and a
   register or revision pin that is not on the net that the table's note
   names each stop the stage with a message. Each is seen to stop it once,
   on a planted table (``tests/cases/b12_eco1_table``).
#. The M6, V6 and M7 shapes of the existing nets that the table changes are
   listed (``upper_shapes.txt``). In 3.1 none of the 24 has one: their
   wiring lies on M1 to M4. A shape there would stop the stage, because its
   net is routed again below M6.
#. In this order: the incremental global route is started, dont_touch is
   cleared on exactly the table's cells and nets (14 spare cells, the four
   tie nets and four revision nets), the table is applied, the flags are set
   again (and on the 14 new nets), the changed nets' wires are destroyed and
   the incremental route is ended. No cell is added, moved, resized or
   removed, and no filler, tie-fanout, hold or timing repair runs.
#. The 38 changed nets are routed in a session of their own, read from the
   patched DEF. Every other net's wiring is first turned into special wiring
   of its own net (39,399 nets, about one million shapes), which the router
   keeps as it is and never routes, and M5 is the top routing layer. The
   router moves wires that it may touch, clock trunks too, and a fixed wire
   status does not stop it, so nothing but the changed nets may be routable
   in that session. Their wiring (36 nets, since two revision nets are left
   with their tie alone) is spliced into the patched DEF in place of their
   unrouted statements, and the final database is read from that DEF, with
   the dont_touch flags set again from the apply step's list.

The GDS is streamed from the final DEF with every LEF named in full, so that
the signal vias stay. Extraction and timing at SS, TT and FF in both modes
follow, one mode and corner a session, and then the hand-off views.

.. csv-table:: The change table as applied to release 3.1's final database
   :header: instance, pin, old net, new net
   :widths: 40 8 26 26

   "``spare_15_nand3``", A, "``spare_15_tied_a``", "``_05456_``"
   "``spare_15_nand3``", B, "``spare_15_tied_a``", "``_05457_``"
   "``spare_15_nand3``", C, "``spare_15_tied_a``", "``_05458_``"
   "``spare_15_nand3``", Y, open, "``eco2_idle_n``"
   "``spare_15_nor2_a``", A, "``spare_15_tied_b``", "``_05748_``"
   "``spare_15_nor2_a``", B, "``spare_15_tied_b``", "``_05815_``"
   "``spare_15_nor2_a``", Y, open, "``eco2_access_write``"
   "``spare_15_nand2_a``", A, "``spare_15_tied_b``", "``_05464_``"
   "``spare_15_nand2_a``", B, "``spare_15_tied_b``", "``_05463_``"
   "``spare_15_nand2_a``", Y, open, "``eco2_high_bits_a``"
   "``spare_15_nand2_b``", A, "``spare_15_tied_b``", "``_05461_``"
   "``spare_15_nand2_b``", B, "``spare_15_tied_b``", "``_05460_``"
   "``spare_15_nand2_b``", Y, open, "``eco2_high_bits_b``"
   "``spare_15_nor2_b``", A, "``spare_15_tied_b``", "``eco2_high_bits_a``"
   "``spare_15_nor2_b``", B, "``spare_15_tied_b``", "``eco2_high_bits_b``"
   "``spare_15_nor2_b``", Y, open, "``eco2_high_bits_low``"
   "``spare_09_inv_x1``", A, "``spare_09_tied_b``", "``_05459_``"
   "``spare_09_inv_x1``", Y, open, "``eco2_address_0``"
   "``spare_09_nand2_a``", A, "``spare_09_tied_b``", "``_05462_``"
   "``spare_09_nand2_a``", B, "``spare_09_tied_b``", "``eco2_address_0``"
   "``spare_09_nand2_a``", Y, open, "``eco2_low_bits_ok``"
   "``spare_09_nand3``", A, "``spare_09_tied_a``", "``eco2_access_write``"
   "``spare_09_nand3``", B, "``spare_09_tied_a``", "``eco2_high_bits_low``"
   "``spare_09_nand3``", C, "``spare_09_tied_a``", "``eco2_low_bits_ok``"
   "``spare_09_nand3``", Y, open, "``eco2_write_decoded_n``"
   "``spare_15_nor3``", A, "``spare_15_tied_a``", "``eco2_write_decoded_n``"
   "``spare_15_nor3``", B, "``spare_15_tied_a``", "``eco2_idle_n``"
   "``spare_15_nor3``", C, "``spare_15_tied_a``", "``_11872_``"
   "``spare_15_nor3``", Y, open, "``eco2_refuse``"
   "``spare_15_inv_x1``", A, "``spare_15_tied_b``", "``eco2_refuse``"
   "``spare_15_inv_x1``", Y, open, "``eco2_refuse_n``"
   "``spare_15_or2``", A, "``spare_15_tied_b``", "``_23664_``"
   "``spare_15_or2``", B, "``spare_15_tied_b``", "``eco2_refuse``"
   "``spare_15_or2``", Y, open, "``eco2_state_1_next``"
   "``spare_09_or2``", A, "``spare_09_tied_b``", "``_23661_``"
   "``spare_09_or2``", B, "``spare_09_tied_b``", "``eco2_refuse``"
   "``spare_09_or2``", Y, open, "``eco2_state_0_next``"
   "``spare_15_inv_x4``", A, "``spare_15_tied_b``", "``_29875_``"
   "``spare_15_inv_x4``", Y, open, "``eco2_request_data_n``"
   "``spare_15_oai22``", A1, "``spare_15_tied_a``", "``eco2_refuse``"
   "``spare_15_oai22``", A2, "``spare_15_tied_a``", "``eco2_request_data_n``"
   "``spare_15_oai22``", B1, "``spare_15_tied_a``", "``eco2_refuse_n``"
   "``spare_15_oai22``", B2, "``spare_15_tied_a``", "``_07354_``"
   "``spare_15_oai22``", Y, open, "``eco2_request_next``"
   "``u_ahb_slave.state[1]$_SDFFE_PP0P_``", D, "``_23664_``", "``eco2_state_1_next``"
   "``u_ahb_slave.state[0]$_SDFFE_PP0P_``", D, "``_23661_``", "``eco2_state_0_next``"
   "``u_ahb_slave.request$_SDFFE_PP0P_``", D, "``_29875_``", "``eco2_request_next``"
   "``_34388_``", A1, "``_11940_``", "``_29876_``"
   "``_34408_``", A, "``_11966_``", "``_29879_``"


The change uses 14 of the 645 spare logic cells, in the two islands nearest
the register port (10.4 and 12.1 um from its registers): ``spare_15`` gives
its NAND3, NOR3, OAI22, both NAND2, both NOR2, OR2 and both inverters, and
``spare_09`` its NAND3, OR2, one NAND2 and the small inverter. The other 631
stay tied and open, five of them in ``spare_15`` and eleven in ``spare_09``;
no spare flip-flop is used, so the clock tree gains no sink. The revision
reads 0x02.

.. list-table:: Masks of release 3.2 (GDS of 3.1 and 3.2 compared layer by layer)
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Release 3.2
   * - M2, M3, M4, M5, V1, V2, V3, V4
     - changed (the changed nets' wires and vias)
   * - M1
     - unchanged as a mask: the new vias' M1 enclosures lie inside cell
       pins
   * - V5, M6, V6, M7, the cell layers, fill and pins
     - unchanged

.. list-table:: Changed paths of release 3.2 (worst through the table's cells)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode
     - setup, SS
     - setup, FF
     - hold, SS
     - hold, FF
   * - func
     - +1,823.7 ps
     - +2,159.7 ps
     - +111.9 ps
     - +48.7 ps
   * - shift
     - +6,546.0 ps
     - +6,777.3 ps
     - +111.9 ps
     - +48.7 ps

The figures of the two tables above and of the paths below come from the
clean-checkout sign-off run of commit 1aa0cb0 (the stage's mask list and
timing report of the changed paths, one mode and corner a session). The
changed paths are on the fabric clock (2.5 ns) and keep over 1.8 ns of
setup and 48 ps of hold, so no hold or slew fix is needed and the table has
no row beyond the draft's. The block's worst paths are release 3.1's: in the
flow's report +10.6 ps of setup at SS and +2.1 ps of hold at FF in the
functional mode, as in 3.1. Sign-off's own timing gives +10.5 ps of setup
(3.1: +11.5 ps) on the same path, ``lr_valid`` into an intake clock gate,
with the same data path delays; the port's input delay counts from a
register's clock arrival that is 1.0 ps later (340.0 against 339.0 ps). The
clock tree's wiring is unchanged (sign-off's frozen check), so the 1 ps comes
from the extraction of the wiring around that clock path; which shapes cause
it was not traced. Hold is +2.1 ps at FF, as in 3.1.

Status: release 3.2 is signed off. The clean-checkout run of ``make
signoff-b12-eco1`` at commit 1aa0cb0 ended in SIGNOFF PASS, with no cell
added, removed, moved or resized and 38 nets rerouted.

Next base-layer revision (release 3.3)
======================================

Release 3.3 (``choshi_grc_b12_gated``) is the derivative's next full mask
set. It folds release 3.2's change into the RTL and gates the clock of every
register-file port, the derivative's largest power load. Its ports, pin
positions and order, outline, bands, macro places, bumps, clocks, port
budgets, modes, write latency and drain are release 3.0's, and its function
is release 3.2's: a write to ``ID``, ``OCCUPANCY`` or ``CONFIG`` gets the
ERROR response, and ``ID`` reads 0x47524303 (Interface Specification,
Release 3.3 of the derivative). Releases 3.0, 3.1 and 3.2 stay buildable
beside it, each with its own folder and final DEF.

What it folds in
----------------

The copy in ``build/b12_gated/src`` is built from committed files in this
order:

#. release 1.1's RTL, bench and model with release 1.1's bench patch;
#. the derivative's bench patch, its drain and ``NUM_BANKS`` = 12 (release
   3.0);
#. release 3.1's register unit and revision wrapper;
#. release 3.2's RTL patch and bench patch, unchanged;
#. the gated units of ``b12_gated/rtl`` as whole files: the register-file
   wrapper, the staging unit, the list store, the drain and the top;
#. ``b12_gated/revision.patch``, which sets the revision cells to 0x03, and
   ``b12_gated/bench.patch``, which changes the bench's and the model's
   expected ``ID`` to 0x47524303 and nothing else.

Nothing else changes: the registers, responses and every other unit are
release 3.2's.

Register-file clock gates
-------------------------

``grc_regfile_128x64`` holds two ``grc_clock_gate`` cells. The read gate
drives ``rclk`` and opens on the wrapper's ``read_clock_enable``, the write
gate drives ``wclk`` and opens on ``write_clock_enable``, and both take
``scan_en`` as test enable like every other gate of the block. ``ren_in``
and ``wen_in`` stay on the exact port enables, so the macro acts as with a
free clock: it does nothing at an edge without its port enable, and a clock
edge with the port enable low costs energy but changes nothing.

A gate samples its enable about 135 ps before the flip-flops' clock edge,
because the gate's clock leads the launching flip-flops by the macro clock
lead plus the gate and buffer delays. A clock enable must therefore come from
registers alone. The derivative's drain selects its staging read enable by
``dr_ready`` as the port's value arrives (``ren`` = ``dr_ready`` ?
``g_ready[1].read_issue`` : ``g_ready[0].read_issue``), and with the port's
450 ps budget that enable would reach a gate about 65 ps late. The staging
read gates therefore open on the OR of both arms' read issue, which is high
whenever either arm could read, and ``ren_in`` keeps the exact enable. Each
of the 32 gates takes its clock enable as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Gate
     - Gates
     - Clock enable
     - Launched by
   * - staging read (``rclk``)
     - 12
     - ``read_clock_enable``, the OR of the drain's
       ``g_ready[0].read_issue`` and ``g_ready[1].read_issue``
     - ``u_drain`` read position, held beat and output registers,
       ``u_csr.control``
   * - staging write (``wclk``)
     - 12
     - the bank's write enable, equal to ``wen``
     - ``u_bank[*].write_enable``
   * - list store read (``rclk``)
     - 4
     - the intake's list read enable, equal to ``ren``
     - ``u_intake`` stage and entry registers
   * - list store write (``wclk``)
     - 4
     - ``take``, equal to ``wen``
     - ``u_list_store`` port registers

The path classes at placement, global route and on the final layout
(``make b12-gated-classes``) show each group launched from the registers
above, and the class of ports into register-file gate enables is empty at
every stage. No cycle of latency is added.

Duties and power estimate
-------------------------

A port's clock pin costs 2 x 1.345 pJ a cycle whatever its enables, 2.96 mW
at 909 ps, so the 32 free-running pins of release 3.0 draw 94.7 mW. The
clock bench counts, on ``test=workload`` at 12 banks (about 5,285 edges a
port), the edges with each port's clock enable and port enable high
(``make b12-gated-duties``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Port
     - Ports
     - Clock enable
     - Port enable
     - Planned
   * - staging read
     - 12
     - 84.1%
     - 79.9%
     - 65%
   * - staging write
     - 12
     - 49.5%
     - 49.5%
     - 70%
   * - list store read
     - 4
     - 55.1%
     - 55.1%
     - 72%
   * - list store write
     - 4
     - 55.1%
     - 55.1%
     - 72%

The staging read clock runs at 84.1% because the drain reads in almost every
cycle of a vector, and the clock enable adds 4.2 points over ``ren`` in the
cycles where only the ready arm would read. The list duties lie below the
plan's line rate because the line rate is taken over the workload's measuring
window, while the duties count every edge of the run, the idle cycles before
the first line and after the last included. With the measured duties the register files
are expected to draw 12 x 2.96 x (0.841 + 0.495) + 4 x 2.96 x (0.551 +
0.551) + 3 = 63.5 mW, and the block about 81.5 mW with release 3.1's 18 mW
of cells, clock and leakage, 8.5 mW under the 90 mW goal. Gating the staging
read by ``ren`` itself would save a further 1.5 mW and is not needed.

Clock tree
----------

The tree stage is release 2.1's at 12 banks. The gates leave the tree while
it is built and keep their macro pins. Each gated pin is a net of its own,
driven by a macro clock buffer (BUFx8) beside the pin, and one more buffer
beside the tap's driver feeds both gates of a register file, with the tap
rule of release 1.0 applied to the gates' clock input. The settings of release
3.3 hold the top two levels of the register tree at the root buffer
(BUFx16f), since release 3.1's tree took a BUFx8 there on shifted sinks and
lost about 5 ps of the input ports' budgets. The tree builder chose
BUFx16f at both levels of release 3.3's tree on its own, so the rule changed
no cell there, and no other release sets it.

Spares and revision
-------------------

The 43 spare islands of release 3.1 (731 cells, every one free) and the
eight pairs of revision cells are made by query on release 3.3's own
placement, with the same settings as release 3.1's. The revision cells read
0x03. The floorplan check judges the islands, their mix, reach and ties and
the revision on the placed and final layouts (``make b12-gated-check-floorplan
b12-gated-check-final``).

Status of release 3.3
---------------------

Release 3.3's sign-off configuration takes its own locked limits (the
derivative's, with ``power_mw`` at most 90) and release 3.0's final DEF as
the start of its frozen check, which keeps the ports, pin shapes, pin order
and outline. Release 3.3 was signed off from a clean checkout of commit
112562e: ``make signoff-b12-gated`` ended in SIGNOFF PASS and rebuilt the
final DEFs of releases 3.0, 3.1 and 3.2 unchanged (run record of release
3.3). Its figures are below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 3.3
     - release 3.1
   * - power on the workload, TT
     - 81.47 mW
     - 115.0 mW
   * - register files on the workload, TT
     - 63.56 mW (63.5 mW expected)
     - 97.5 mW
   * - setup slack, func, SS
     - +18.7 ps
     - +11.5 ps
   * - hold slack, func, FF
     - +3.5 ps
     - +2.1 ps
   * - setup and hold slack, shift
     - +6,006.4 ps at SS, +3.5 ps at FF
     - +5,908.6 ps, +2.1 ps
   * - static drop, VDD and VSS
     - 1.18% and 1.72%
     - 1.61% and 2.48%
   * - placed cells without fill, taps and decaps
     - 38,299, of them 731 spare cells and ties and 16 revision cells
     - 38,152
   * - utilization after the islands, routed
     - 46.27%, 50.1%
     - 46.30%, 50.0%
   * - mean ``clk`` arrival at SS
     - 288.3 ps
     - 313.6 ps

Reset entry at the ports (releases 1.2, 2.2 and 3.4)
=====================================================

Releases 1.2, 2.2 and 3.4 are the current releases of the block, the speed
grade and the derivative. Each is its predecessor (1.1, 2.1 and 3.3) with
the port behaviour at a reset that the Interface Specification (Resets seen
at the ports) gives. No other function changes.

Design
------

The core reset's synchronizer keeps two stages, and its first stage feeds
only its second. In the functional mode ``port_hold`` is the second stage's
output, so it is high from the cycle in which the core reset is first
asserted, and the intake, the list store and the drain each gate their
ready or valid flip-flop with it. The port shows nothing at the edge at which
the reset acts, and the value stays a function of two flip-flops of
``clk``. The line buffer's clock gates take the intake's flip-flop before
that gate, since ``lr_valid`` reaches them late in its budget, and whatever
they load at the reset's edge is cleared by the reset. The drain's output
register is ``beat_valid`` inside the unit, and the speed grade gates the
multiplexed ``dr_valid`` of its two-entry drain. In test mode ``port_hold``
is low and the ports behave as before.

The register slave drives ``ahb_hreadyout`` high while ``hresetn`` is low,
through logic from the pin, so no synchronizer stage feeds logic on the
fabric side either. The address phase's valid bit is cleared at an edge
with ``ahb_hready`` low while the fabric reset is asserted, unless the phase
was taken while the reset was asserted. A phase taken at the first or second
edge after the pin rises is therefore held and performed, and one cut by the
reset is dropped whatever ``ahb_hready`` does.

Layouts
-------

Release 1.2 lays out release 1.1's patched copy anew with release 1.0's
settings in ``build/eco1``, and release 1.1's ECO stage runs at its own
sign-off commit. The 16-bank outline is the one fixed at RTL freeze (core
192.888 x 129.060 um), which the flow now takes as a fixed figure, because
46% of the mended netlist would give a smaller die. Release 2.2 and release
3.4 are new layouts of the grade and of the gated derivative by their own
flows. Release 3.4 reads revision 0x04 (``ID`` 0x47524304). Release 3.2's
metal-only stage runs at its sign-off commit 1aa0cb0, since release 3.4 does
not start from release 3.1's database. Each configuration keeps its frozen
check of ports, pin shapes, pin order and outline: release 1.2 and release
2.2 against release 1.0's flow, and release 3.4 against release 3.0's.


Status
------

Release 1.2 was signed off from a clean checkout of commit 6dff75c, release
2.2 of commit c99bb61 and release 3.4 of commit 32c2eff. Each run of its
``make signoff-*`` target ended in SIGNOFF PASS with its frozen check and
the project's own checks passed (choshi_grc Releases, Releases 1.2, 2.2 and
3.4).
