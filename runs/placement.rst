First placement
===============

The synthesized netlist (34,012 cells, 8,246 flip-flops, 20 register files) was taken through ``make place``:
floorplan, power grid, scan swap, global placement, chain stitching, then placement again, design repair
and detailed placement. Timing is at the slow corner in the functional mode, with ideal clocks, wires
estimated from placement, and the derates of the constraints (5% on cells and wires, 10% on the register
files). The register files have a typical view only, so every figure that involves them is an estimate.

.. image:: placement.png
   :width: 600

Outline
-------

The cells came to 5,206 um2 and the scan swap adds 601 um2 (SDFHx1 is 0.0729 um2 larger than DFFHQNx1).
With the 5,618 um2 of the register files, 46% utilization gives a core of 193.05 by 129.06 um (1.50:1) and a
die of 197.37 by 133.38 um. The staging row spans the core with channels of 7.35 to 7.41 um, and after the
swap the cells and macros fill 46% of the core.

Bank slices held under their macros
-----------------------------------

One trial, on the previous netlist of 34,500 cells, put the flip-flops of each bank slice (write register
and bitmap) into an inclusive region under its staging macro, between the list store and the staging row. Every bank slice reads the whole 512-bit
word bus, so the regions stretched that bus over the full width. Wire length grew by half and the slack at
the end of placement fell by 54 ps, so the bank slices are left to the placer. The word bus and the bank
logic then sit in the middle of the resolver band, and the east end of that band stays nearly empty.

========================== =============== ============
figure                     placer's choice bank regions
========================== =============== ============
wire length, global (um)   427,800         620,700
WNS, global placement (ps) -37             -83
TNS, global placement (ps) -297            -3,760
WNS, placed (ps)           -19.7           -73.2
TNS, placed (ps)           -193            -2,242
instances                  42,980          44,102
SLVT share                 7.8%            12.2%
========================== =============== ============

Result
------

=============================== ===========================================
stage reached                   detailed placement
instances                       41,647 (SLVT 6.9%)
utilization                     47.8% (cells, taps and macros over the core)
WNS / TNS, clk                  -27.2 ps / -196 ps
WNS, hclk and the crossings     met (hclk 1,235 ps)
global route                    61 gcell edges over the adjusted capacity, all with free tracks
scan                            15 chains of 545 or 546 core flip-flops, chain 15 with the 63 fabric ones
=============================== ===========================================

The worst path runs from the list register of the intake (``u_intake.stage2_list[111]``) to the pass count
of the resolver (``u_resolver.pass_count[4]``), 22 gates and two full adders. The others start at
``dr_ready`` and end on the lane valid registers of the drain (``u_drain.g_lane[*].valid_q``), 22 gates
after the 450 ps input delay. The floorplan check (``make check-floorplan``) passes all 11 items, and the
early sign-off run on the global placement passes its constraint and tap checks.

Not checked yet: hold, the clock tree, routing, the power grid's drop and the shift mode.
