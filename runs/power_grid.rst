Power grid and static IR drop
=============================

The full sign-off of the routed layout failed only ``ir`` (the ``crossings`` entry has since been
fixed in the configuration)::

   FAIL  ir   drop/VDD: 9.9027 % (at most 3), 69.3 mV at u_staging.u_regfile[3].u_macro
              drop/VSS: 18.786 % (at most 3), 132 mV at u_staging.u_regfile[14].u_macro

The analysis counts 144 mW, 122 mW of it in the 20 register files, so the staging row draws about
100 mW. The average drop was 16.3 mV on VDD and 45.7 mV on VSS. The feed points then were 12 VDD
bumps and 6 VSS bumps, because the VDD grid started half a pitch in from the die corner and the
VSS grid 25 um further.

Diagnosis
---------

The drop was solved again with OpenROAD's ``analyze_power_grid`` on the same final DEF, with each
instance's power from sign-off's ``power/instances.tsv``, the kit's resistances (M6 0.38 and M7
0.40 ohm/sq, V6 8.2 ohm a cut) and the same feed points. It gave 69.3 mV and 132.0 mV, the sign-off
figures, so this solve was used to split the drop (a layer's resistance divided by 1,000) and to
compare grids before a layout run.

=============================================== ========== ==========
case (final layout of the routing run)          VDD (mV)   VSS (mV)
=============================================== ========== ==========
as signed off                                   69.3       132
M6 and M7 without resistance                    8.5        9.6
M7 without resistance                           38.5       59.6
V6 without resistance                           60.4       124
same grid, bumps at the new origin (12 each)    77.1       77.8
=============================================== ========== ==========

About 88% of the VDD drop and 93% of the VSS drop is sideways spreading in M6 and M7. The M6 to M7
cuts account for 8 to 9 mV and everything below M6 for about 9 mV. The bump coverage made the VSS
figure twice the VDD one; with 12 sites for each rail both land near 77 mV.

The spreading is sideways across the staging row. M7 runs upright, so only M6 can carry the row's
current east or west, and no M6 strap crossed the row: the core M6 (10.8 um pitch) was cut at every
macro, and the macro grid's M6 ended 0.6 um inside each macro. Current had to climb M7 to the core
M6 straps at y = 78.6 and 121.8 um to move sideways. The worst points lie at the row's ends, 35 to
37 um from the nearest bump column of their net (VDD at the east end, VSS at the west end).

Bump origin
-----------

``flow/bumps.py`` now places a VDD site at (12, 8) um from the die's lower-left corner, VSS 25 um
off in x and y, and counts every site whose pad centre lies on or inside the die edge. That gives
each rail 12 sites on this die, and the script stops if an origin gives the rails different
counts. In x it leaves the VDD east gap (35 um) and the VSS west gap (37 um) nearly equal; in y it
puts a VDD row across the staging row (y = 108 um) and VSS rows at 83 and 133 um on either side.
The integration notes state the rule.

Candidate grids
---------------

Each candidate replaced the grid of the final layout and was solved with the bumps at the new
origin (estimates on the old placement).

================================================================== ========== ==========
grid                                                               VDD        VSS
================================================================== ========== ==========
as routed                                                          11.0%      11.1%
staging row M6 0.288 at 2.16 um across the die, macro M6 removed   5.0%       5.1%
as above, and list band M6 0.288 at 2.16 um across the die         3.3%       3.4%
staging row M6 0.544 at 2.16 um                                    2.3%       2.5%
staging row M6 0.416 at 2.16 um                                    2.6%       2.9%
staging row M6 0.544 at 2.16 um, M7 at 2.7 um                      2.1%       2.1%
staging row and drain band M6 0.544 at 2.7 um                      2.3%       2.5%
staging row M6 0.288 at 2.16 um, drain band 0.544 at 2.16 um       2.9%       2.9%
as above, M7 at 2.7 um                                             2.2%       2.4%
staging row M6 0.16 at 1.08 um, drain band as above, M7 at 2.7 um  2.1%       2.3%
================================================================== ========== ==========

Removing the macro grid's M6 from the list macros moved the worst point there (35 mV), so the list
band got its own dense M6 across the die. M6 and M7 straps wider than 0.544 um are not in the
kit's width table.

Routed runs
-----------

Five grids with continuous M6 over the staging row were taken through the flow. All five failed
the detailed route at the same places: the west pin edges of the N-oriented staging macros
(``u_regfile[1]``, ``[3]``, ``[5]``, ``[11]``, ``[13]``), where M4 stubs of the pins lying under an
M6 strap touch the macro's supply rails::

   Violations left: 11 Lef58SpacingEndOfLine on M4, 11 Metal Spacing on M4, 11 Short on M4, ...
     3 at ( 17.98 97.02 ) - ( 18.03 97.12 ): pins or wires hemmed in by obstructions or supply wires

The FN macros, whose pins face east into the same channels under the same straps, routed clean in
every run. Moving the N macros' own M5 straps from 0.44 um to 1.13 um off their pin edge, as on the
FN ones, did not change that (run 4). Extraction then stops the final stage on the shorts.

The failing macros share one thing: the nearest M5 track outside their pin edge lies 6 or 12 nm
from it. The N macros with that track at 18 nm (``u_regfile[7]``, ``[9]``, ``[15]``) never failed,
nor did any FN macro (10 to 16 nm). Without M6 over the pins the floorplan's window of 6 to 18 nm
was enough; with a strap above, the pins under it seem to need the outer access track at 16 to
18 nm. This was found after the last run and is not yet tried.

=== ========================================== ======== ================= ===================== ===========
run staging row M6 (width at pitch, um), other overflow router violations drop VDD / VSS (est.) route (min)
=== ========================================== ======== ================= ===================== ===========
0   macro M6 only, 0.288 at 2.16               42       0                 11.0% / 11.1%         1.2
1   0.544 at 2.16, list band 0.288 at 2.16     98       37                2.3% / 2.5%           5.6
2   0.544 at 3.24, drain band 0.544 at 2.16    82       55                2.6% / 2.6%           1.8
3   0.288 at 2.16, drain band, M7 at 2.7       86       17 (stopped)      2.2% / 2.4%
4   as run 3, N macros' M5 mirrored            51       26                2.2% / 2.3%           2.8
5   0.16 at 1.08, drain band, M7 at 2.7        46       35                2.1% / 2.3%           2.7
=== ========================================== ======== ================= ===================== ===========

Run 0 is the routing run's layout with the bumps at the new origin. The estimate of run 4 was made
on its own routed layout (142 mW found by instance name) and gave 15.1 mV and 16.3 mV. Each run
took 4 to 8 minutes from the floorplan to the end of the detailed route: floorplan, grid and scan
swap a few seconds, global placement 25 s, placement 30 s, clock tree 30 s, global route 30 s,
detailed route 2 to 6 minutes.

Result of the grid runs
-----------------------

No grid that met 3% routed clean in runs 1 to 5. With the bump origin alone, on the routing run's grid,
sign-off's ``ir`` (``--only power,ir``, 144.2 mW) read::

   fail drop/VDD: 11.009 % (at most 3), 77.1 mV at u_staging.u_regfile[15].u_macro (190.642, 100.512)
   fail drop/VSS: 11.11 % (at most 3), 77.8 mV at u_staging.u_regfile[0].u_macro (6.664, 100.128)

These match the solve described under Diagnosis to 0.1 mV. The worst points are the two ends of the
staging row.

Run 6: pin access under the straps
----------------------------------

.. image:: power_grid.png
   :width: 600

Run 6 took the grid of run 5 and placed every west-facing (R0) staging macro so that its outer M5
track lies 16 to 18 nm outside the pin edge, a shift of one or two sites. It routed with no router
violations, and sign-off on it (``--only power,ir,slack,electrical,routing,placement,grid``, layout of
commit 41ef0b8) read::

   PASS  ir     drop/VDD: 2.0923 % (at most 3), 14.6 mV at u_staging.u_regfile[15].u_macro (190.642, 100.512)
                drop/VSS: 2.2839 % (at most 3), 16 mV at u_staging.u_regfile[0].u_macro (6.664, 100.128)
   FAIL  slack  hold/func/FF: -0.007255 ns (at least 0), lr_data[91] to u_intake.g_entry[0].data_q[91]$_DFF_P_/D;
                42 of 18333 endpoints miss, by 0.09801 ns in all
   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: el_valid

============================ ================ ================
figure                       routing run      run 6
============================ ================ ================
static drop VDD              11.01% (77 mV)   2.09% (14.6 mV)
static drop VSS              11.11% (78 mV)   2.28% (16.0 mV)
setup slack (SS)             +11.5 ps         +8.3 ps
hold slack (FF)              +3.4 ps          -7.3 ps
router violations            0                0
placed cells                 44,322           44,412
power (workload, TT)         144.2 mW         144.4 mW
============================ ================ ================

The estimate of 2.1% and 2.3% held. The grid now takes more of M6 and M7, and the hold misses that
came with it are all on the line port: ``lr_data`` into the line buffer, where the flow's own timing
read +2.5 ps of hold at FF and sign-off -7.3 ps. The ECO stage needs a larger hold margin on port
paths, and ``el_valid`` lost its port buffer in that stage. Both stand in ``signoff/pending``, and
the flow, the picture and the sign-off configuration are now those of run 6.
