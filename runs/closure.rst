Closure runs 7 to 11
====================

The whole sign-off of grid run 6 (``signoff_run6.rst``) left hold at FF open by 7.3 ps on 42 ``lr_data``
paths, in both modes, where the flow's ECO stage had read +2.5 ps, and ``el_valid`` without a port buffer.
Runs 7 to 11 took the layout flow from the placement of run 6 to a layout on which sign-off's slack and
electrical checks pass. The RTL is unchanged (commit c4d7768).

Correlation of hold at FF
-------------------------

The flow's timing and sign-off's were compared endpoint by endpoint on the layout of run 6, on the 42 worst
port paths and the 20 worst internal paths at FF in the functional mode (``make correlate``, which reads
sign-off's timing facts). Three differences were found in the flow's last stage.

* The constraints were read before any parasitics. The port budgets take their reference register from the
  clock arrivals at the time the constraints are read (``at_mean_arrival``), so the register was picked
  without wires. Read after the parasitics, the same extraction gave the line port 1.8 ps less slack.
* The router's own extraction read 20% more capacitance than sign-off's extraction of the same DEF with the
  same rules (clock nets 10.4 fF against 8.1 fF on a typical gated branch), with less of it as coupling.
  Setting the kit's cut resistances in the router, or extracting from the DEF, changed nothing there.
* Loading both corners in one session, and reading the SPEF once or once per corner, moved no figure by more
  than 0.3 ps. The libraries were the same as sign-off's except for the clock gates' timing conditions, which
  moved nothing on these paths.

Run 6 read +2.5 ps at the end of its ECO stage. Today's tools give -3.4 ps on the same database with that
stage's order of steps, so part of the old figure could not be reproduced. The flow now extracts the routed
DEF the way sign-off does (OpenROAD, the kit's cut resistances, one rule set), reads the SPEF for both
corners, then the constraints, then the SPEF again. The ECO rounds, the final report, the hand-off views and
the read-back all time on that extraction.

==================== ============ ================ ================ =================== ==================
paths at FF, run 6   sign-off     flow, before     flow, after      difference, before  difference, after
==================== ============ ================ ================ =================== ==================
42 port paths        -7.25 worst  -4.20 worst      -7.46 worst      +1.17 to +5.57 ps   -0.22 to -0.15 ps
                     42 miss      13 miss          42 miss          (mean +3.70)        (mean -0.18)
20 internal paths    +1.71 worst  +2.52 worst      +1.72 worst      -0.23 to +2.86 ps   -0.06 to +0.03 ps
==================== ============ ================ ================ =================== ==================

The paths one by one are in ``correlation_run6.txt``. On the layout of run 11 the flow's hold at FF equals sign-off's within 0.29 ps on the 42 worst port paths
and 0.10 ps on the 20 worst internal ones, reading 0.2 ps high on the port paths (``correlation.txt``,
against the whole sign-off of ``signoff_release.rst``).

Port buffers
------------

``el_valid`` met a buffer after placement, but that buffer had come from a repair of the placement stage
(``rebuffer4693``), so the stage took the port as buffered and did not keep it. The tree stage's repair
then removed it. The placement stage now keeps every buffer that sits alone on a port net, and inserts one
where logic meets the port. Each ECO round checks the ports again by query and restores a lost buffer. A
hold delay cell alone on a port net counts as its buffer. Run 7 counted only ``BUF`` cells and added 401
needless port buffers in front of the delay cells, each adding about 30 ps at SS to a line port path.

Hold buffers
------------

Every hold buffer of the routed layout is classed by the path it delays (``make hold-buffers``; run 11's
report is ``hold_buffers.txt``). A buffer
takes the class of its worst hold path at FF. Spare buffers are those whose paths would meet hold at both
corners with all their hold buffers taken out.

======================================== ================ =================== ==============
class                                    run 6            run 11              cause
======================================== ================ =================== ==============
line port                                856              1,008               budget
list port                                319              422                 budget
other inputs (``dr_ready``, scan)        24               8                   budget
scan shift hop                           771 (503 spare)  27                  chain order
out of a register file                   42 (42 spare)    0                   early repair
into a register file                     642 (484 spare)  33 (18 spare)       early repair
different clock-gate branches            30               10                  tree balance
output ports                             231 (231 spare)  0                   early repair
other                                    1                0
total                                    2,916 (6.6%)     1,508 (3.5%)
======================================== ================ =================== ==============

* Scan shift hops. A hop between flip-flops on two leaves of the tree gets 6 to 18 ps of common clock path
  where a hop on one leaf gets 26 ps. The chains were stitched by location before the tree was built, and
  3,700 of their hops crossed between clock gates. After the tree the chains are now reordered by leaf,
  each keeping its flip-flops, its first and its last, so that flip-flops on one leaf follow each other.
  That took 3,633 leaf-to-leaf hops out and left 27 hold buffers on hops.
* Early repairs. Hold repaired before routing on estimated wires left most of the buffers into and out of
  the register files and on the output ports with nothing to do once the layout was extracted. The router's
  hold repair also aimed past its margin and padded ends that already met it (in run 10 one ECO round took
  1,620 delay cells that way and 381 without, the ends of the first kind keeping a median of 27 ps of hold
  slack). Before routing only misses beyond 10 ps are now repaired, and every repair aims at its margin
  exactly. The ECO rounds close hold on sign-off's extraction with a margin of 2 ps, which covers the
  0.3 ps between the flow and sign-off and the 1.5 ps between the repair's estimate of its new wires and
  the extraction after routing (run 11).
* Line and list ports keep their buffers. Their budgets have a minimum input delay of 0 from the mean clock
  arrival, the input launches at the early arrival of the reference register, and the capturing flip-flops
  are checked at their late arrival about 28 ps later with no common clock path, plus 8 ps of uncertainty
  and 5 to 7 ps of hold time. Their delay cells add a median of 32 ps (line) and 42 ps (list) at FF. They now keep a median of
  9 to 11 ps of slack where run 6 had 15 to 18.
* The 10 buffers between clock-gate branches sit where a gated branch launches early into a later capture
  (about 14 ps in run 6). Balancing the gated branches more closely would remove them. They were left.

Runs
----

========= ====================================================== ========= ========= ============ ==========
run       change                                                 setup SS  hold FF   hold buffers ECO buffers
========= ====================================================== ========= ========= ============ ==========
6         (grid run 6, sign-off)                                 +8.3      -7.3      2,916
7         sign-off's extraction, constraints between the         -15.2     +9.2                   1,365
          parasitics, port buffers by query (delay cells not
          taken as buffers)
8         chains reordered by leaf, delay cells taken as         +2.7      +9.0      4,204        801
          buffers; 5 chains stopped at an inverter and were
          left as they were
9         all 16 chains reordered (inverters followed)           -4.4      +8.3      3,205        482
10        hold before routing repaired only beyond 10 ps         0.0       +7.4      3,184        1,620
11        ECO setup floor 0, repairs aim at the margin, ECO      +10.1     +2.1      1,508        429 + 6
          margin 2 ps
========= ====================================================== ========= ========= ============ ==========

Setup and hold are the flow's final report, which from run 7 on times on sign-off's extraction. Run 9 left
setup at -4.4 ps because the ECO stage still repaired setup only below -30 ps, a floor set when the flow's
own extraction read setup 17 ps worse than sign-off. Run 11's sign-off of slack and electrical
(``signoff run --only slack,electrical``) passed every item: setup +10.13 ps, hold +1.89 ps, ``el_valid``
buffered. Its only failures were the three rows in ``signoff/pending``, which no longer failed and were
removed.

Placement density
-----------------

The east end of the crossbar band stays empty (see the floorplan section of the specification). Two
placement runs from the same floorplan tried lower density targets.

=============== ================ ==================== ==================================
target density  wire length      worst setup, placed  band
=============== ================ ==================== ==================================
0.62 (flow)     448,465 um       +60.9 ps             packed towards the middle
0.52            476,643 um       +29.4 ps             fills the width
0.45            510,105 um       +47.9 ps             fills the width
=============== ================ ==================== ==================================

On run 11 the write paths into banks 14 and 15 keep 133 ps and 168 ps of setup slack at SS, against 120 to
167 ps for the other banks, so the target stays at 0.62.
