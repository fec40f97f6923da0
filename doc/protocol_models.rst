==========================
choshi_grc Protocol Models
==========================

The return protocol of choshi_grc is model-checked with rumur in two small
Murphi models under ``model/murphi``. The message model checks what passes
between the request side, the L2 return network and the block. The pipeline
model follows a line through the intake, the resolver, the bank slices, the
completion unit and the drain clock by clock, with the tables that the
pipeline reads in one cycle and writes in a later one. Both run at the
smallest size at which requests collide. ``make model`` generates, compiles
and runs both under ``build/model`` and fails on any error, counterexample or
missing tool. It is not part of CI.

Properties
==========

Both models check the same four properties. Each check is an assertion at the
step where it can first fail, or an invariant.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - check
   * - ownership
     - A list never arrives for a line ID whose list is still valid or for a
       vector that is closed or draining. A line-free credit comes only for a
       line in flight and a vector-done credit only for a closed vector whose
       groups have all been taken. A list-valid bit is never set for a line ID
       that the request side holds free.
   * - data
     - No element is written twice. Every drain beat carries a valid bit for
       exactly the elements that were listed, and each valid element carries
       the data of the line that its list named.
   * - order
     - Groups of a vector arrive in order, and vectors drain in the order in
       which they completed. A vector completes only when it is closed and
       every listed element has been written.
   * - deadlock
     - Every state has a successor. In the message model, from every reachable
       state a state is reachable in which every vector has drained, every
       credit has returned and the network is empty (rumur liveness). In the
       pipeline model, work in the block always moves within two cycles while
       ``dr_ready`` is high, a closed vector is never left with equal counts
       outside the drain queue, and every listed element that is not yet
       written belongs to a line still in flight.

The pipeline model also checks that the drain queue never overflows and that
no vector is queued twice.

A message that a state does not expect stops the run as an error. The request
side in both models obeys the rules of the specification, so every error flag
of the block (line without a valid list, list for a busy line ID or a closed
vector, element written twice) is an error of the model run.

Message model
=============

``grc_messages.m`` treats each handshake as one atomic step. The request side
sends element lists with up to two records, possibly with no record, and with
or without ``el_last``. It issues a line to L2 only after the block has taken
the line's list, and it reuses a line ID or a vector ID only after its credit.
A line carries one data bit chosen when it is issued. The element writes of
lines in flight interleave freely, which covers every order the pipeline can
produce and more. The block drains one group per beat, and the register file
takes beats at any time.

A core reset can occur once at any point. It clears the block and the request
side and discards credits and beats in flight, but the network keeps its
responses. The block then flushes: it takes and discards every line and holds
``el_ready`` low until ``lr_idle`` shows the network empty. Stale lines after
a reset and the empty closing list on a free vector are therefore both part
of the explored space.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - line IDs
     - 2 (symmetric)
   * - vector IDs
     - 2 (symmetric)
   * - elements per vector, groups
     - 2, one element per group
   * - records per list
     - 0 to 2
   * - core resets
     - 1

The model leaves out banks, passes and every timing detail, which the
pipeline model covers, and it leaves out the register port and the port
enables of ``CTRL``.

Pipeline model
==============

``grc_pipeline.m`` makes one rule firing per clock edge. Each firing chooses
the inputs of the cycle (a list or none, a line or none, ``dr_ready``) and
computes the next state of every table from the current one:

* the list port register and the list store with its list-valid bits,
  written the cycle after the list is taken
* the line buffer of two entries, with ``lr_ready`` from a flip-flop
* the list read (the macro holds its read data while the list register is
  busy) and the list-valid check at the read
* the list register with its pending mask, and the resolver pass that grants
  the lowest-numbered pending record in each bank and replays the rest
* the pass registers and bank write registers, each carrying the line ID,
  vector ID, data and last-pass flag with the grants
* the staging write, the element-valid bitmap, the written count and the
  line-free credit with the clear of the list-valid bit
* per vector the state and the listed and written counts
* the drain queue, which takes up to two vectors at one edge
* the drain read into the held macro data, the output register that takes
  the bitmap bits as it loads, and ``dr_ready`` used as it arrives

The only stalls are those of the plan. A line at the head of the line buffer
whose list is written at the same edge waits one cycle. The line buffer and
the list read stall behind the resolver while it replays, and a full line
buffer drops ``lr_ready``. A line carries its own line ID as its data.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - line IDs
     - 2 (symmetric)
   * - vector IDs, drain queue entries
     - 2, 2
   * - banks
     - 2
   * - elements per vector, groups
     - 3, 2 (element e in bank e mod 2, group e / 2)
   * - records per list
     - 0 to 2
   * - core resets
     - 0 (``NUM_RESETS``)

To stay inside five minutes the pipeline model leaves out three things. The
core reset and the flush are left out: with ``NUM_RESETS`` set to 1 the model
explores 1,622,075 states in 347 s without error, and the message model
covers them at every run. A list and a line are offered in one cycle only
when they share a line ID, which is the case that collides, so a list and an
unrelated line meet only in consecutive cycles. An empty list always carries
``el_last``. The rumur liveness pass was also dropped here, because it
re-expands every state and had not finished after several minutes, so the
three pipeline deadlock checks above stand in for it.

Results
=======

Both models pass at the sizes above with rumur 2025.02.02, two threads, each
verifier built with ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - states explored
     - rules fired
     - time
     - result
   * - grc_messages
     - 345,256
     - 1,500,251
     - 12 s
     - no error found
   * - grc_pipeline
     - 811,036
     - 2,492,893
     - 143 s
     - no error found

No run found a fault in the plan as amended. The models did show that the
rules below are needed, since removing any one of them makes a check fail.

Rules fixed by the models
=========================

These rules were chosen to write the models and belong in the specification.

#. The request side issues a line to L2 no earlier than the cycle in which the
   line's list is taken. A line may therefore reach the block in the same cycle
   as its list.
#. The list write, the listed count and the close by ``el_last`` all take
   effect at one edge, the edge after the list is taken. A close that counted
   earlier than the records would let a vector complete before its last list.
#. Completion is evaluated at each edge on the counts and state after that
   edge's element writes and list: a closed vector whose written count equals
   its listed count is queued at that edge and becomes draining. A vector whose
   last write and closing list meet at one edge is queued once.
#. When two vectors complete at one edge, the one completed by a write is
   queued ahead of the one completed by ``el_last``.
#. The list read of the line at the head of the line buffer is held for one
   cycle while the list port register writes the same line ID. Without the
   wait the line finds no valid list and is discarded.
#. ``lr_ready`` for the next cycle is 1 when the line buffer holds fewer than
   two entries after the edge, and 1 throughout the flush.
#. The list register loads the next line at the edge of the current line's
   last pass. The last-pass flag is set when no bank holds more than one
   pending record before the pass. While the list register is busy the list
   read waits, and the macro holds its read data.
#. The line-free credit and the clear of the list-valid bit happen at the edge
   of the line's last write. The request side may send a new list for that
   line ID in the cycle of the ``lf_valid`` pulse.
#. A vector leaves the drain queue when its last group is read, so the next
   vector's group 0 follows without a gap. It stays draining until its last
   group is taken, is free from that edge, and ``vd_valid`` follows in the next
   cycle. The request side may send a list for it in the cycle of that pulse.
#. A bitmap bit is cleared when the beat that carries it is taken, and the
   output register takes the bits of its group when it loads.
#. After a core reset, lines taken in the flush never enter the line buffer,
   and ``el_ready`` stays low until the flush ends. No line can be requested
   in the flush, so the network stays empty once the registered ``lr_idle``
   has shown 1.
#. A vector closed with nothing listed completes at once and drains every
   group with all valid bits low before its vector-done credit.

Bench scenarios
===============

Every counterexample met while the models were built is kept as a testbench
scenario. Two came from mistakes in the models themselves. The others came
from runs in which one rule was removed from a model to confirm that a check
depends on it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - counterexample
     - scenario
     - expected
   * - drain queue shift
     - Vectors 0 and 1 complete back to back, and vector 0 drains while
       vector 1 waits in the queue.
     - Vector 1 drains next, from group 0, with its own data.
   * - element taken before the vector is done
     - A vector's group 0 is taken while ``dr_ready`` is held low before
       group 1, with elements listed in both groups.
     - Group 1 keeps its valid bits and data. ``vd_valid`` follows group 1
       only.
   * - stale line after a core reset
     - A list for line 1 is taken and line 1 is issued. The core is reset
       and line 1's old response arrives after release, with ``lr_idle`` low.
     - The line is taken and discarded in the flush. FLUSHED counts 1, LINES
       0, no error flag, no ``lf_valid``. ``el_ready`` is low until the cycle
       after the registered ``lr_idle`` shows 1.
   * - completion of an open vector
     - The first list of a vector (no ``el_last``) has its line written in
       full before the closing list with records is sent.
     - The vector drains only after the closing list's lines are written.
   * - missing vector-done credit
     - The request side holds both vector IDs closed and waits for credits.
     - Each drained vector returns ``vd_valid`` the cycle after group 15 is
       taken, and traffic continues.
   * - list and line in one cycle
     - The list for line 1 and line 1 itself are taken at the same edge,
       followed at once by line 0 with its list.
     - Line 1 waits one cycle, is written, and returns ``lf_valid``. No error
       flag.
