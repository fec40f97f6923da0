Whole sign-off of grid run 6
============================

The layout that commit 41ef0b8 builds (continuous M6 bands, the pin-access rule for the west-facing
staging macros, bumps at the stated origin) went through the whole sign-off with ``--record``
(``signoff run signoff/choshi_grc.toml -j 12 --record``), 32 minutes on 12 cores. It ended in
SIGNOFF OPEN: 26 checks passed, and the two that failed stand in ``signoff/pending``. The figures are
in ``signoff.csv``.

Report lines::

   OPEN  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: el_valid
   OPEN  slack        hold/func/FF: -0.007255 ns (at least 0), lr_data[91] to u_intake.g_entry[0].data_q[91]$_DFF_P_/D;
                      42 of 18333 endpoints miss, by 0.09801 ns in all
                      hold/shift/FF: the same 42 paths
   PASS  ir           drop/VDD: 2.0923 % (at most 3), 14.6 mV at u_staging.u_regfile[15].u_macro
                      drop/VSS: 2.2839 % (at most 3), 16 mV at u_staging.u_regfile[0].u_macro
   SIGNOFF OPEN choshi_grc (not signed off): 26 passed; open: slack, electrical

========================== ============================ ============================
figure                     first sign-off (b6a211c)     grid run 6 (41ef0b8)
========================== ============================ ============================
setup slack (SS)           +11.5 ps                     +8.3 ps
hold slack (FF)            +3.4 ps                      -7.3 ps (open)
static drop VDD, VSS       9.9%, 18.8%                  2.09%, 2.28%
clock skew, latency        44 ps, 286 ps                36 ps, 293 ps
power (workload, TT)       144.2 mW                     144.4 mW
placed cells               44,322                       44,412
utilization                49.6%                        49.7%
router violations, DRC     0, 0                         0, 0
========================== ============================ ============================

Every other check passed: the bench, coverage and mutants, gate-level simulation, equivalence and the
RTL check, structure, crossings, placement, macros, grid, routing, power, DRC, LVS, the constraint
checks, clocks, and setup in both modes at SS, TT and FF. The project's own checks on this layout passed
too: check-floorplan, check-gds, check-vt (SLVT 3.0%) and scan-shift (16 chains).

Cause and next step
-------------------

The hold misses are all on ``lr_data`` into the line buffer flip-flops, whose input budget has a
minimum delay of 0 from the mean clock arrival. The flow's own timing at FF read +2.5 ps on those paths
where sign-off reads -7.3 ps, so the ECO stage stopped short. The next ECO round should read sign-off's
parasitics, repair hold on the port paths with a margin of about 10 ps, and keep the port buffer of
``el_valid``, which that stage resized or removed.
