===================================
choshi_grc Interface Specification
===================================

This is what the block shows at its ports and registers. It is the reference
for the testbench and the reference model. The internal operation behind it
is described in the choshi_grc Specification.

Ports
=====

Every port is on ``clk`` unless the table says otherwise. Budgets are the
input or output delay in the functional mode, counted from the mean clock
arrival at the registers. In shift mode all ports have 3.0 ns each way.
Each input is driven by BUFx4_ASAP7_75t_R and each output carries 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 10 42

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget and notes
   * - ``clk``
     - 1
     - in
     - west
     -
     - core clock, 909 ps
   * - ``rst_n``
     - 1
     - in
     - west
     - clk
     - 450 ps, active low, asynchronous at the pin
   * - ``hclk``
     - 1
     - in
     - west
     -
     - fabric clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - west
     - hclk
     - 450 ps, active low, asynchronous at the pin
   * - ``scan_en``
     - 1
     - in
     - west
     -
     - 450 ps, shift enable and clock-gate test enable
   * - ``test_mode``
     - 1
     - in
     - west
     -
     - 450 ps, resets follow their pins
   * - ``scan_in``
     - 16
     - in
     - west
     - clk, hclk
     - 450 ps, bit 15 on ``hclk``
   * - ``scan_out``
     - 16
     - out
     - west
     - clk, hclk
     - 450 ps, bit 15 on ``hclk``
   * - ``lr_valid``
     - 1
     - in
     - south
     - clk
     - 590 ps
   * - ``lr_line_id``
     - 7
     - in
     - south
     - clk
     - 590 ps
   * - ``lr_data``
     - 512
     - in
     - south
     - clk
     - 590 ps, word *w* is ``lr_data[32w+31:32w]``
   * - ``lr_idle``
     - 1
     - in
     - south
     - clk
     - 590 ps, high while L2 and the return network hold no response for
       this core
   * - ``lr_ready``
     - 1
     - out
     - south
     - clk
     - 590 ps, from a flip-flop held low by the core reset (see Handshakes)
   * - ``el_valid``
     - 1
     - in
     - south
     - clk
     - 400 ps
   * - ``el_line_id``
     - 7
     - in
     - south
     - clk
     - 400 ps
   * - ``el_vector_id``
     - 3
     - in
     - south
     - clk
     - 400 ps
   * - ``el_last``
     - 1
     - in
     - south
     - clk
     - 400 ps, final list of the vector
   * - ``el_rec_valid``
     - 16
     - in
     - south
     - clk
     - 400 ps, bit *r* marks record *r* valid
   * - ``el_rec_index``
     - 128
     - in
     - south
     - clk
     - 400 ps, element index of record *r* in ``[8r+7:8r]``
   * - ``el_rec_offset``
     - 64
     - in
     - south
     - clk
     - 400 ps, word offset of record *r* in ``[4r+3:4r]``
   * - ``el_rec_size``
     - 16
     - in
     - south
     - clk
     - 400 ps, bit *r* is 1 for a 64-bit element, 0 for 32-bit
   * - ``el_ready``
     - 1
     - out
     - south
     - clk
     - 400 ps
   * - ``dr_valid``
     - 1
     - out
     - north
     - clk
     - 450 ps
   * - ``dr_data``
     - 1024
     - out
     - north
     - clk
     - 450 ps, lane *d* is ``dr_data[64d+63:64d]``
   * - ``dr_elem_valid``
     - 16
     - out
     - north
     - clk
     - 450 ps, bit *d* marks lane *d* written
   * - ``dr_vector_id``
     - 3
     - out
     - north
     - clk
     - 450 ps
   * - ``dr_group``
     - 4
     - out
     - north
     - clk
     - 450 ps, lane *d* holds element 16 x ``dr_group`` + *d*
   * - ``dr_ready``
     - 1
     - in
     - north
     - clk
     - 450 ps, used without a register
   * - ``lf_valid``
     - 1
     - out
     - west
     - clk
     - 400 ps, one-cycle pulse
   * - ``lf_line_id``
     - 7
     - out
     - west
     - clk
     - 400 ps
   * - ``vd_valid``
     - 1
     - out
     - west
     - clk
     - 400 ps, one-cycle pulse
   * - ``vd_vector_id``
     - 3
     - out
     - west
     - clk
     - 400 ps
   * - ``ahb_hsel``
     - 1
     - in
     - west
     - hclk
     - 1.0 ns
   * - ``ahb_haddr``
     - 32
     - in
     - west
     - hclk
     - 1.0 ns, bits [7:2] decoded
   * - ``ahb_htrans``
     - 2
     - in
     - west
     - hclk
     - 1.0 ns
   * - ``ahb_hwrite``
     - 1
     - in
     - west
     - hclk
     - 1.0 ns
   * - ``ahb_hsize``
     - 3
     - in
     - west
     - hclk
     - 1.0 ns, ignored
   * - ``ahb_hburst``
     - 3
     - in
     - west
     - hclk
     - 1.0 ns, ignored
   * - ``ahb_hprot``
     - 4
     - in
     - west
     - hclk
     - 1.0 ns, ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - west
     - hclk
     - 1.0 ns
   * - ``ahb_hready``
     - 1
     - in
     - west
     - hclk
     - 1.0 ns
   * - ``ahb_hreadyout``
     - 1
     - out
     - west
     - hclk
     - 1.0 ns, high while ``hresetn`` is low
   * - ``ahb_hrdata``
     - 32
     - out
     - west
     - hclk
     - 1.0 ns
   * - ``ahb_hresp``
     - 1
     - out
     - west
     - hclk
     - 1.0 ns, 1 for ERROR

The block has no other ports. ``scan_out`` is driven low in the functional
RTL and carries the chains once they are stitched.

Handshakes
==========

A transfer on a valid and ready pair takes place at a rising edge of ``clk``
at which both are high, and the edge is said to accept it. ``lr_ready``,
``el_ready`` and ``dr_valid`` come from flip-flops, held low by the core
reset's synchronizer (a flip-flop on ``clk``) from the cycle before the core
reset takes effect, so each is steady within a cycle and never depends on an
input in the same cycle. The sender may change or drop its valid and data in
any cycle, since only accepted transfers count.

``dr_valid``, once high, stays high with ``dr_data``, ``dr_elem_valid``,
``dr_vector_id`` and ``dr_group`` unchanged until the beat is accepted or a
core reset drops it (Resets seen at the ports).
``dr_ready`` is used without a register and may depend on ``dr_valid`` in the
same cycle, within its budget. The drain sends a beat in each cycle in which
``dr_ready`` is high and a beat is available.

``lf_valid`` and ``vd_valid`` are one-cycle pulses that are taken without a
ready. At most one line-free and one vector-done credit are given in a cycle,
and the two are independent.

Line response
-------------

A line is accepted at most once a cycle. ``lr_ready`` falls when the two-entry
line buffer cannot take another line, which happens while the block replays a
line with bank conflicts or while lines wait for their own list's write, so
lines that come with their own lists are not taken at one a cycle. The
testbench must not depend on the exact cycle at which it falls. One line is
accepted every cycle while the lines' elements fall in distinct banks and
their lists are already stored.

A line is written only if its line ID has a valid list at its list read, one
cycle after acceptance unless the line waits in the line buffer. A line
accepted at the same edge as its own list waits one cycle for the list write
and is then written normally.

Element list
------------

Record *r* of a list is valid when ``el_rec_valid[r]`` is 1 and consists of
``el_rec_index[8r+7:8r]``, ``el_rec_offset[4r+3:4r]`` and
``el_rec_size[r]``. A list with no valid record is an empty list. A taken
list (not empty, its line ID free, its vector free or open and below the
vector capacity) is stored for its line ID and expects exactly one line. An
empty list stores nothing, ignores ``el_line_id`` and expects no line. Any
accepted list whose vector is free or open opens the vector, and with
``el_last`` closes it.

For an element of a line, the low 32 bits of the element slot are word
``offset`` of the line. A 64-bit element takes word ``offset`` + 1 as its high
32 bits, and a 32-bit element gets zeros there. A 64-bit element at offset 15
gets zeros in its high half and raises ``ERR[5]``.

Write latency and credits
-------------------------

The line-free credit of a line is registered at the edge that writes the
line's last element, so ``lf_valid`` with ``lf_line_id`` is high in the cycle
after it. That edge is edge 4 + *P* after acceptance (edge 0), where *P* is
the largest number of records that the line has in one bank. The write
latency, the number of cycles from acceptance to ``lf_valid`` less one, is 5
for a conflict-free line and must not exceed 6. Only lines whose list was
valid at the list read give a credit, and credits come in the order in which
the lines were accepted. The line's list-valid bit is cleared at the same
edge, so a list for that line ID accepted at that edge or later is taken. A
line that finds no valid list at its list read still takes one pass slot,
which ``PASSES`` does not count, so a line queued behind it writes its last
element one edge later than it otherwise would.

``vd_valid`` with ``vd_vector_id`` is high in the cycle after the edge that
accepts group 15 of the vector. The vector is free from that edge, so a list
for that vector ID accepted at that edge or later opens it again.

The request side owns 128 line IDs and as many vector IDs as the vector
capacity (``CONFIG[19:16]``, 8 at 16 banks). It must reuse a line ID only
after that line's credit and a vector ID only after that vector's credit.

Drain
-----

A vector is complete when it is closed and every record listed for it has
been written. Complete vectors drain in the order in which they complete. Each
sends groups 0 to 15 in order, with ``dr_elem_valid[d]`` set for each lane
that was written since the vector was last drained or reset. The data of a
lane whose valid bit is 0 is undefined. A vector closed with nothing listed
sends its 16 beats with ``dr_elem_valid`` all zero and then its vector-done
credit. At 16 banks the 16 beats of a vector take 16 consecutive cycles while
``dr_ready`` is high. Below 16 banks a beat comes every second cycle, so the
16 beats span 31 cycles from the first through the last, and the drain spends
32 cycles on each vector. The latency from
completion to the first beat is not specified.

At 16 banks ``dr_data``, ``dr_elem_valid``, ``dr_vector_id`` and ``dr_group``
change only when a beat is loaded into the output registers, so they hold
their values while ``dr_valid`` is low. Below 16 banks they are undefined while
``dr_valid`` is low.

Registers
=========

The registers are reached over AHB-Lite on ``hclk``. ``ahb_haddr[7:2]``
selects a 32-bit register, and the other address bits are ignored, so the map
repeats every 256 bytes. A transfer is an access when ``ahb_hsel`` and
``ahb_htrans[1]`` are 1 in an address phase taken with ``ahb_hready`` at 1.
An access writes or reads the whole word, whatever ``ahb_hsize``, and
``ahb_hburst`` and ``ahb_hprot`` are ignored.

The offsets 0x2C to 0xFC of each 256-byte repeat hold no register. From
release 1.1 an access to one of them is refused with the ERROR response
(see Access timing and responses). In release 1.0 such an access reads 0,
ignores a write and gets the OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 9 14 18 13 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x47524301
     - [31:8] identifier, [7:0] revision (see Releases 3.1 and 3.2 of the
       derivative)
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00000007
     - [0] line port enable, [1] list port enable, [2] drain enable
   * - 0x08
     - ``ERR``
     - RW1C
     - 0x00000000
     - sticky flags [5:0], see Error flags
   * - 0x0C
     - ``ERR_COUNT``
     - RO, any write clears
     - 0x00000000
     - [31:0] error events, saturating at 0xFFFFFFFF
   * - 0x10
     - ``LINES``
     - RO, any write clears
     - 0x00000000
     - [31:0] lines accepted outside the flush state
   * - 0x14
     - ``ELEMENTS``
     - RO, any write clears
     - 0x00000000
     - [31:0] element writes to staging, double writes included
   * - 0x18
     - ``PASSES``
     - RO, any write clears
     - 0x00000000
     - [31:0] resolver passes
   * - 0x1C
     - ``VECTORS``
     - RO, any write clears
     - 0x00000000
     - [31:0] vectors drained, counted when group 15 is accepted
   * - 0x20
     - ``OCCUPANCY``
     - RO
     - 0x01000000
     - [7:0] valid lists, [11:8] vectors not free, [15:12] vectors waiting
       in the drain queue, [17:16] lines in the line buffer, [24] flush
       state
   * - 0x24
     - ``CONFIG``
     - RO
     - constant
     - [4:0] ``NUM_BANKS``, [12:8] rows per vector, [19:16] vector capacity
       (0x00081010 at 16 banks)
   * - 0x28
     - ``FLUSHED``
     - RO, any write clears
     - 0x00000000
     - [31:0] lines discarded in the flush state

Bits not named read 0 and ignore writes. All counters except ``ERR_COUNT``
wraps at 2\ :sup:`32`. The reset values are those of the core reset, which
also resets the register file. ``OCCUPANCY`` reads 0x01000000 during the
flush after a core reset and 0 when the block is idle in normal operation.

A cleared enable in ``CTRL`` holds ``lr_ready``, ``el_ready`` or ``dr_valid``
low from the edge after the write is performed in the core. A beat already
valid on the drain port stays until it is accepted. The credits are not
affected by ``CTRL``.

``OCCUPANCY[7:0]`` counts the list-valid bits that are set (0 to 128).
``OCCUPANCY[15:12]`` does not count the vector that is being drained, that is,
the one the drain has taken from the queue, also while the drain enable is
clear. A vector enters the drain queue at the edge after the one at which it
completes (the edge after its last write, or two edges after its closing list
is accepted), so in one read ``OCCUPANCY[15:12]`` can lag ``OCCUPANCY[7:0]``
by one edge.

Error flags
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Bit
     - Event
     - Counted in ``ERR_COUNT``
   * - 0
     - line whose line ID has no valid list at the list read
     - once per line
   * - 1
     - list, not empty, for a line ID whose list is still valid
     - once per list
   * - 2
     - list for a vector that is closed or draining
     - once per list
   * - 3
     - list for a vector ID at or above the vector capacity
     - once per list
   * - 4
     - element written whose element-valid bit was already set
     - once per write
   * - 5
     - 64-bit record written at word offset 15
     - once per write

Each event counts, so several events in one cycle add up, and a list that
meets bits 1 and 2 (or 1 and 3) counts twice. A line discarded in the flush
state is not an error. A write of 1 clears a flag, and a flag that is set by
an event in the cycle in which it is cleared stays set. A counter that is
cleared by a write in a cycle with events of its own is cleared, and those
events are not counted.

Access timing and responses
---------------------------

The address phase is registered when ``ahb_hready`` is 1. ``ahb_hreadyout`` is
low from the cycle after a valid address phase until the access is done in the
core and its acknowledge has returned, which takes fewer than 16 ``hclk``
cycles, or until ``hresetn`` falls (Resets seen at the ports). The read data
is on ``ahb_hrdata`` in the cycle in which ``ahb_hreadyout`` returns high
after a read with an OKAY response. In every other cycle ``ahb_hrdata`` is
undefined. A transfer that is not an access completes with no wait state. The
response is OKAY, except for the accesses below.

An access gets the two-cycle ERROR response when its address phase finds the
core in reset (the core's internal reset, seen through a synchronizer in
``hclk``) or, from release 1.1, when its ``ahb_haddr[7:2]`` names no register
(offsets 0x2C to 0xFC of each 256-byte repeat). The response is one cycle with
``ahb_hreadyout`` low and ``ahb_hresp`` high, then one with both high, and it
may follow wait cycles with ``ahb_hresp`` low. Such an access has no effect.
No request reaches the core, and no register, flag or counter changes. The
next address phase can be taken in the second cycle of the response, and an
access taken there is answered by its own offset. Both causes give the same
response, and an access to a listed offset while the core is in reset gets it
as in release 1.0.

Resets seen at the ports
========================

Each reset must be held for at least 8 cycles of its own clock with that
clock running. Edges below are counted on the domain's clock from the
change of its reset pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the ports show
   * - ``rst_n`` falls
     - The core reset is asserted from the second ``clk`` edge after the
       fall and takes effect at the third. From the cycle after the second
       edge ``lr_ready``, ``el_ready`` and ``dr_valid`` are low, so no
       line, list or drain beat is accepted at the third edge. Each line,
       list and drain beat accepted at the second edge or before it and not
       yet finished is dropped at the third edge and gets no credit. From
       the third edge ``lr_ready``, ``el_ready``, ``dr_valid``, ``lf_valid``
       and ``vd_valid`` are low and all registers hold their reset values.
       With ``test_mode`` set the reset takes effect at the first edge after
       the fall, and a transfer accepted at that edge is dropped as well.
   * - ``rst_n`` rises
     - The third ``clk`` edge after the rise is the release edge. From the
       cycle after it ``lr_ready`` is high and ``el_ready`` low (flush
       state). Lines accepted in the flush state are counted in
       ``FLUSHED`` and have no other effect.
   * - ``lr_idle`` seen high
     - The flush ends at the first edge after the release edge at which the
       registered copy of ``lr_idle`` is 1, that is one edge after an edge
       that samples ``lr_idle`` high. From the cycle after it ``el_ready``
       is high and lines are written normally.
   * - ``hresetn`` falls
     - ``ahb_hreadyout`` is high from the fall until ``hresetn`` rises,
       whatever ``ahb_hready`` does, with ``test_mode`` set or not. At the
       third ``hclk`` edge after the fall (with ``test_mode`` set, the
       first) the fabric reset takes effect, and the AHB transfer state
       machine returns to idle. An access in its data phase at the fall
       ends on the bus with ``ahb_hreadyout`` high and is not performed
       after the reset. Its read data and response are not meaningful, and
       if its request has reached the core it completes there with its
       response lost. The line, list, drain and credit ports are not
       affected. Masters must drive IDLE while ``hresetn`` is low, as
       AHB-Lite requires. At power-up ``ahb_hreadyout`` is likewise high
       while ``hresetn`` is low, whatever the registers power up with, and
       with both resets applied no access is performed that a master did
       not issue.
   * - ``hresetn`` rises
     - The fabric reset ends at the third ``hclk`` edge after the rise. An
       address phase taken at the first or second edge after the rise, while
       the fabric reset is still asserted, is held with ``ahb_hreadyout``
       low and performed once the reset has ended.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - list for line ID *i* taken at edge *k*, line *i* accepted at edge *k*
     - The line waits one cycle for the list write and is written normally.
   * - line *i* accepted before its list
     - The line is discarded with ``ERR[0]``, unless its list is accepted
       while the line still waits in the line buffer. The list, when it
       comes, is taken and stays valid until a line for *i* arrives.
   * - list, not empty, for line ID *i* while *i* has a valid list
     - Dropped with ``ERR[1]``. Its records are not counted, the stored
       list of *i* is unchanged, and it still opens a free vector and
       closes an open one with ``el_last``. A line of ID *i* whose list
       read follows that list's acceptance waits one cycle.
   * - two lists for line ID *i* in consecutive cycles
     - The first is taken, the second is dropped with ``ERR[1]``.
   * - list for line ID *i* accepted at the edge of line *i*'s last write
     - Taken, because the list-valid bit is cleared at that edge.
   * - empty list whose line ID has a valid list
     - No error. The stored list is unaffected, and the empty list acts only
       on its vector.
   * - empty list with ``el_last`` for an open vector whose records are all
       written
     - The vector completes at once and drains.
   * - list with ``el_last`` for a free vector, nothing listed
     - The vector opens, closes and completes. It drains 16 beats with
       ``dr_elem_valid`` all zero, then returns its credit.
   * - list for a closed or draining vector, or one at or above the
       capacity
     - Dropped whole with ``ERR[2]`` or ``ERR[3]``, ``el_last`` ignored.
   * - one element written twice
     - Both writes are performed, so the later one holds the slot, and the
       second raises ``ERR[4]``. Within one line the higher-numbered record
       is written later, between lines the later line. Both writes count
       toward completion.
   * - several records take the same word of a line
     - Each is written. This is normal.
   * - drain reads and element writes in one bank in the same cycle
     - They use different rows, because a vector takes no write once it is
       complete, and do not interact. Their order is free.
   * - two vectors complete in one cycle
     - Both are queued. The one completed by a write drains before the one
       completed by ``el_last``.
   * - a write and the closing list complete one vector in one cycle
     - The vector is queued once.
   * - ``lf_valid`` and ``vd_valid`` in one cycle
     - Both are given. Their order is free.
   * - line ID or vector ID reused after its credit
     - A list accepted at the edge that registers the credit, or later, is
       taken. The request side sees the credit one cycle later, so every
       reuse it can make is safe.
   * - error event and a write of 1 to its ``ERR`` bit in one cycle
     - The flag stays set.
   * - counter event and a write that clears the counter in one cycle
     - The counter is cleared and that cycle's events are lost.
   * - ``CTRL`` write and a transfer on the port it disables
     - The order is free. The transfer is either accepted and processed or
       not accepted.
   * - core reset in mid-traffic
     - Everything in flight is dropped without credits, the request side
       must be reset with the core, and lines that the return network still
       holds are discarded in the flush state.
   * - first line after the core reset
     - A line accepted at the first edge after the release edge is in the
       flush state and is discarded and counted in ``FLUSHED``.
   * - first list after the core reset
     - ``el_ready`` is high from the cycle after the edge that ends the
       flush. The first list then accepted is processed normally.
   * - AHB access while the core is in reset
     - ERROR response, no effect.
   * - AHB access outstanding when the core enters reset
     - ERROR, or OKAY if the acknowledge reached the fabric side first.
       Which one comes is free.
   * - first AHB access after the core reset
     - Once the synchronized core reset has ended in ``hclk``, an access
       completes normally. Earlier ones get ERROR.
   * - fabric reset in mid-access
     - The core finishes an access that reached it, and its response is
       lost. The core ports are not affected.
   * - AHB access in the cycles after ``hresetn`` rises, before the internal
       fabric reset ends
     - Held with ``ahb_hreadyout`` low until the reset ends, then performed
       with its own data and OKAY. From release 1.1 an access to an
       unlisted offset gets ERROR instead, once the reset has ended.
   * - first AHB access after the fabric reset
     - Performed with its own data. The acknowledge synchronizer has no
       reset, so no stale acknowledge from before the reset can complete
       it.
   * - AHB access in its data phase when ``hresetn`` falls
     - It ends on the bus with ``ahb_hreadyout`` high, whatever
       ``ahb_hready`` does, and is not performed after the reset. Its read
       data and response are not meaningful. If its request has reached the
       core, it completes there and its response is lost.

Requests to one address that the table does not name cannot meet. The line
pipeline handles one line per pass in acceptance order, and the completion
unit and the drain act on one vector each at a time.

Speed grade choshi_grc_1200
===========================

The 1.2 GHz speed grade (release 2.0) has the ports, pin positions, function,
registers and responses of release 1.1. ``clk`` runs at 833 ps and the core
ports' budgets shrink with it. Everything else in this specification holds
for it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Release 1.x
     - choshi_grc_1200
   * - ``clk`` period
     - 909 ps
     - 833 ps
   * - ``lr_valid``, ``lr_line_id``, ``lr_data``, ``lr_idle``, ``lr_ready``
     - 590 ps
     - 542 ps
   * - ``el_*`` inputs, ``el_ready``
     - 400 ps
     - 367 ps
   * - ``dr_ready``, ``dr_valid``, ``dr_data``, ``dr_elem_valid``,
       ``dr_vector_id``, ``dr_group``
     - 450 ps
     - 413 ps
   * - ``lf_*``, ``vd_*``
     - 400 ps
     - 367 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``,
       ``hresetn`` in the functional mode
     - 450 ps
     - 413 ps
   * - ``ahb_*`` on ``hclk`` (2.5 ns)
     - 1.0 ns
     - 1.0 ns
   * - every port in shift mode (10 ns)
     - 3.0 ns
     - 3.0 ns

The write latency, the drain's 16 cycles a vector and its one beat a cycle
are release 1.x's. The latency from a vector's completion to its first beat
is not specified, and in this grade it is one cycle shorter than in release
1.x. A beat is loaded when it is shown, from the output register or straight
from the staging macros, and at 16 banks the drain outputs hold their values
while ``dr_valid`` is low, as in release 1.x. In the cycle in which a core
reset is first asserted, with ``dr_valid`` held low, and at the edge at
which it takes effect they may change, since the pins then show what the
drain last loaded or the macros' last read data.

Release 2.1 of the grade gates the clock of each register-file port by that
port's enable inside the block. Nothing changes at the pins: every port,
budget, response, latency and register above holds for it as for release
2.0.

Derivative choshi_grc_b12
=========================

The 12-bank derivative choshi_grc_b12 has the ports, function, registers and
responses of release 1.1 with ``NUM_BANKS`` at 12. Its port names, directions
and widths are exactly release 1.1's, and every budget in Ports holds for it
with ``clk`` at 909 ps. Its pin positions are its own (Integration Notes). The
derivative is release 3.0. Everything in this specification holds for it
except the items below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - choshi_grc_b12
   * - ``CONFIG``
     - 0x00081010
     - 0x0005160C
   * - vector capacity, vector IDs the request side may use
     - 8, IDs 0 to 7
     - 5, IDs 0 to 4
   * - list for vector ID 5, 6 or 7
     - taken as usual
     - dropped whole with ``ERR[3]``
   * - drain beats while ``dr_ready`` is high
     - one a cycle
     - one every second cycle
   * - drain of one vector while ``dr_ready`` is high
     - 16 cycles
     - 32 cycles
   * - drain outputs while ``dr_valid`` is low
     - held
     - undefined
   * - lines of 12 distinct-bank elements taken in steady state, at most
     - every cycle
     - 68.75% of cycles

The ``dr_data`` pins stand on the north edge in lane groups, west to east:
group 0 (lanes 0, 4, 8 and 12) from x = 2.22 to 38.27 um, group 1 (lanes 1,
5, 9, 13) from 38.41 to 90.44 um, group 2 (lanes 2, 6, 10, 14) from 90.64 to
142.62 um and group 3 (lanes 3, 7, 11, 15) from 142.81 to 178.81 um. Lane
*l* reads banks *l* mod 4, *l* mod 4 + 4 and *l* mod 4 + 8, and each group's
pins stand above those banks. Within a group each lane's 64 bits lie
together, lanes in the order above, bit 0 at the west end. Release 1.x has
the lanes in order 0 to 15. The other pins and the layers are in the
Integration Notes (Derivative choshi_grc_b12).

A line is taken in the cycle in which it is offered when its elements fall in
distinct banks, its list is already stored and the line buffer has room, as in
release 1.1. The bank of element *e* is *e* mod 12, so a line whose elements
fall in distinct banks holds at most 12 of them. Over many vectors the drain
bounds the rate, because a vector ID returns only with its vector-done credit
and the drain retires one vector every 32 cycles. The steady-state figure
above is derived in the choshi_grc Specification (Derivative choshi_grc_b12).

While ``dr_ready`` is high the 16 beats of a vector span 31 cycles from the
first through the last. When the next vector is complete, its first beat
follows at most 32 cycles after the first beat of the one before.

A ``CTRL`` write that clears the drain enable holds ``dr_valid`` low from the
edge after the write is performed in the core, as in Registers. This holds
also when the write is performed between the two read passes of a group, and
the group's beat then appears only after the drain is enabled again. A beat
already valid stays until it is accepted. Release 1.1's RTL at 12 banks
completed a half-loaded beat at the edge after such a write and raised
``dr_valid``, which the derivative's drain does not.

Releases 3.1 and 3.2 of the derivative
======================================

Release 3.1 (``choshi_grc_b12_spares``) is release 3.0 with spare cells and
revision cells in its layout. Its ports, pin positions, budgets, function,
registers and responses are release 3.0's, unchanged.

The low byte of ``ID``, ``ID[7:0]``, is the revision. Each of its bits is
taken from one of a pair of tie cells, a tie-high and a tie-low, so that a
new revision needs a change of metal and vias only. ``ID[31:8]`` reads
0x475243 in every release. The revision is 0x01 in releases 1.0 to 3.1, so
``ID`` reads 0x47524301 there.

Release 3.2 (``choshi_grc_b12_eco1``) is a change of metal alone on release
3.1's layout, and it is released with exactly the two changes below.
Everything else in this specification holds for it as for release 3.1: its
ports, pin positions, budgets and timing, and every other register and
response.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 1.0 to 3.1
     - Release 3.2
   * - ``ID`` reads
     - 0x47524301
     - 0x47524302
   * - write access to ``ID`` (0x00), ``OCCUPANCY`` (0x20) or ``CONFIG``
       (0x24) at any 256-byte repeat
     - OKAY response, no effect
     - two-cycle ERROR response, no effect

In release 3.2 such a write is refused as an access to an unlisted offset is
from release 1.1 (Access timing and responses): ``ahb_haddr[7:2]`` of 0x00,
0x08 or 0x09 in an address phase that is an access with ``ahb_hwrite`` at 1,
whatever ``ahb_haddr[1:0]`` and ``ahb_hsize``, gets one cycle with
``ahb_hreadyout`` low and ``ahb_hresp`` high, then one with both high, and
may follow wait cycles with ``ahb_hresp`` low. No request reaches the core,
and no register, flag or counter changes. The next address phase can be taken
in the second cycle of the response and is answered by its own offset and
direction, so a read or a write of another register taken there gets OKAY.
A write there to one of the three is refused again.

Unchanged in release 3.2:

* reads of ``ID``, ``OCCUPANCY`` and ``CONFIG``, at any repeat and size;
* writes to ``CTRL``, ``ERR`` and the counters (any write to a counter
  clears it);
* a transfer that is not an access, ``ahb_htrans`` IDLE or ``ahb_hsel`` at
  0 included, with any ``ahb_haddr`` and ``ahb_hwrite``: it completes with no
  wait state and the OKAY response, also while the bus rests on address 0x00
  with ``ahb_hwrite`` at 1;
* while the core is in reset, every access gets the ERROR response as before;
  the first access after the fabric reset or the core reset ends is answered
  by its own offset and direction.

Release 3.3 of the derivative
=============================

Release 3.3 (``choshi_grc_b12_gated``) is the derivative's next base-layer
revision. Its function is release 3.2's, with the refusal of writes to
``ID``, ``OCCUPANCY`` and ``CONFIG`` built into the RTL rather than made in
metal, and its revision is 0x03, so ``ID`` reads 0x47524303. Its ports, pin
positions and order, outline, budgets and every other register and response
are release 3.2's. The clock gates on the register-file clock pins are
inside the block and change nothing at its edge.
