Clock tree, routing and the final layout
========================================

The placed design was taken through ``make eco views``: clock tree (``8_cts``), global route with timing
repair (``9_groute``), detailed route and fill (``10_droute``), the final database (``11_final``), one
ECO round on the routed database (``12_eco``) and the hand-off views. Timing in the flow uses both
corners in one session (SS and FF, the register file's typical view in both, derated 10%), with the
constraints read again once the tree is built. Figures that involve the register files are estimates,
since their timing view is typical only.

.. image:: routed.png
   :width: 600

Register files on the register tree
-----------------------------------

The 40 clock pins of the register files are taken off ``clk`` before the tree is built. Afterwards each
register file gets a BUFx8 beside its pins, fed from the ungated tree net above its nearest launching
flop that arrives early enough, and is moved one level further up while its lead falls short of 50 ps.
The leads over the mean arrival of the launching flops came to 45 to 95 ps after the hookup and 58 to
112 ps after repair and legalization. Hold into the macros then needs no delay chains, and the
``dr_ready`` path to the read enables keeps its slack, which a first try with leads up to 190 ps did not
(``dr_ready`` to ``ren_in`` missed setup by 70 ps).

Clock gates split by location
-----------------------------

The worst paths after the tree ran from ports with large input delays to clock-gate enables::

   lr_valid (in) -> port_buffer9054 -> ... -> u_intake.g_entry[0].u_gate.u_icg/ENA   slack -34.6 ps
   clock network delay at the gate 144.2 ps, mean arrival at the registers 299.3 ps

A gate that clocks a whole band (the line buffer entries gate 519 registers over 131 um) sits some 150
ps up the tree, and its enable loses that much of the port's budget. ``8_cts`` now splits every gate
with more than 48 registers into copies by location before the tree is built (40 gates, 8 of them into
4 to 11 copies). That took the gate's clock from 144 to 200 ps and the worst slack after the tree from
-85.8 to -27.5 ps. Splitting to 16 registers a gate did not help further (-33.7 ps), because the tree
still puts a buffer level under each copy and the enable's fan-out grows.

Routing: pin access and the M6 to M7 vias
-----------------------------------------

The first detailed route ended with 2,049 violations, mostly M4 spacing and shorts at the pin edges of
four register files (x = 90, 114, 138, 155 um). Those four had the nearest vertical M5 track 24 to 46 nm
outside their pin edge, where the others had 6 to 18 nm. The floorplan now picks, within a few sites,
a macro position that leaves an M5 track 6 to 18 nm outside the pin edge, and keeps back-to-back
obstructions either abutting or at least 50 nm apart (a 10 nm gap broke M1 to M3 spacing).

The remaining violations were V6 cut spacing on the supply nets. With 10.8 um between M7 strap pairs,
four register files lay under no strap of one net, and the grid generator lengthened their straps into
the channels, where their via arrays met the core grid's 8 nm apart. M7 straps now stand 5.4 um apart,
so every 8.36 um macro lies under both nets, and the macro grid has a 0.3 um halo that keeps the two
via arrays apart where a strap crosses a macro edge. The M6 to M7 cuts use a pitch of 0.34 by 0.08 um,
which leaves 48 nm between cuts against the deck's 45 nm (V6.S.1-2-3) and the router's 34 nm. A pitch
of 0.078 leaves only 46 nm. Both pitches showed V6 markers (74 and 72) while the via arrays overlapped,
and 0.34 by 0.08 showed none once they were kept apart; 0.078 was not tried again after that.

============================== ========= ============== ============
detailed route                 first     pin access,    final
                                         M7 5.4 um
============================== ========= ============== ============
violations                     2,049     72 (all V6)    0
============================== ========= ============== ============

Sign-off findings on the way
----------------------------

* ``electrical``: 24 ports met logic without a buffer (``ahb_haddr[2]``, ``ahb_hrdata[*]`` and others).
  ``7_place`` now puts a buffer on every port whose net meets logic (1,883 of them), under
  ``dont_touch``, since setup repair had removed the buffers of ``lr_valid`` and ``rst_n`` again.
* ``electrical``: 23 scan-enable pins at 0.344 ns against 0.32. ``9_groute`` repairs slew with the
  scan enable free.
* The flow's final timing read the placement estimates, because ``extract_parasitics`` hands its
  result to the timer only through ``read_spef`` or ``-for_timing``. Its hold of -16 ps at the fast
  corner was an estimate; with the extraction read back it is +5.4 ps.
* ``slack``: with the port buffers kept, ``lr_valid`` to the entry gates missed setup by 10.5 ps in
  sign-off. ``12_eco`` gives the port buffers and clock gates on such paths the SLVT cell of their
  own footprint, which moves no wire (23 cells), and sign-off then passed at +11.5 ps.

Results
-------

Flow figures are at SS for setup and at FF for hold; the last column is sign-off's (``--only
slack,electrical``, its own extraction, every mode and corner).

=========================== ========= ========= ============ ========= ========== =========
figure                      placed    tree      global route routed    after ECO  sign-off
=========================== ========= ========= ============ ========= ========== =========
WNS setup (ps)              +2.2      -27.5     -34.9        -21.5     -1.0       +11.5
TNS setup (ps)              0         -333      -543         -223      -1         0
worst hold (ps)                       +6.1      +7.3         +5.4      +3.8       +3.4
overflow (gcell edges)      61                  59, all with
                                                free tracks
router violations                                            0         0
hold buffers                          1,343     1,418
instances (without fill)    43,455                           46,327    46,327
utilization                 48.4%                            49.6%     49.6%
=========================== ========= ========= ============ ========= ========== =========

The clock tree has 477 buffers on ``clk`` and 6 on ``hclk``; the builder reports 15.6 ps of skew
between registers and 267 to 283 ps of insertion delay at SS (mean 286 ps, 168 ps at FF). Hold repair
used the HB delay cells, which the flow bars otherwise, and still added about 2,760 cells (1,343 after
the tree and 1,418 at global route); most serve the input ports, whose minimum delay of 0 counts from
the mean arrival, and the scan paths, which are repaired with the scan enable free.

Power feeds
-----------

``flow/bumps.py`` reads the M7 straps of the final DEF and writes sign-off's ``[power]`` sources: each
rail's bumps on a 50 um pitch, VSS 25 um off VDD in both directions, and each bump fed at the points of
its net's M7 straps under a 16 um pad, 2 um apart (``make bumps``; 12 VDD and 6 VSS bumps on this die,
276 and 144 points).

Full sign-off
-------------

``signoff run`` on the final layout passed 26 checks, slack (setup +11.5 ps, hold +3.4 ps), electrical,
clocks, equivalence, LVS, DRC, routing and the benches on the netlist among them, and failed three.
``record`` fails because ``runs/signoff.csv`` has no row yet (a run with ``--record``). The other two::

   FAIL  ir           drop/VDD: 9.9027 % (at most 3), 69.3 mV at u_staging.u_regfile[3].u_macro
                      drop/VSS: 18.786 % (at most 3), 132 mV at u_staging.u_regfile[14].u_macro
   FAIL  crossings    other/rst_n: hresetn: matches no crossing that an earlier entry has not taken

The drop analysis counts 144 mW, about 5.5 W/mm2 over the die, and the average drop alone is 45.7 mV
on VSS, so the whole grid is short, not only the staging row; the row of register files is where it
peaks. The VSS rail has only six bumps on this die, the nearest 25 um or more from the staging row's
east end. The crossings failure is in the sign-off configuration: the shift-mode entry for the
resets lists ``hresetn``, which the functional reset entry has already taken.

Not done yet: the grid is not yet sized from the drop map; the hold buffer count at global route
(1,358 for 98 endpoints in one pass) has not been traced; and the flow's estimate at global route stays
about 30 ps more pessimistic than the extracted timing.
