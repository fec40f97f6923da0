Whole sign-off from a clean checkout
====================================

Commit 3317b98 was cloned into an empty folder with an empty build folder and built with
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``: synthesis, every layout stage to the ECO rounds,
the hand-off views with their read-back, the project's own checks and the whole sign-off. It took 40
minutes on 15 cores and ended in SIGNOFF PASS, with ``signoff/pending`` empty. ``signoff.csv`` was
recorded from it. Its layout is the same as that of closure run 11: the final DEF of both runs has the same
checksum.

The release 1.0 commit 6ee2cac, which differs from 3317b98 only in documents, run records and
the fault cases of the views check, was then built the same way from a clean checkout with ``make signoff
SIGNOFF_JOBS=12``, without ``--record``. It took 47 minutes and ended in SIGNOFF PASS with 29 checks
passed, among them the record check, which held its 19 figures to ``signoff.csv``. Its final DEF has the
same checksum again, the views and their read-back passed, and the seven fault cases of the views check
each failed their item.

Report lines of the run of 3317b98::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS choshi_grc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run printed ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS choshi_grc: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``. On the same build, ``signoff run
signoff/choshi_grc.toml -j 12 --release``, which holds the run to the release bars with nothing open, gave
the same verdict in 34 minutes, and its report is marked as a release.

The project's own checks on both builds passed: the views and their read-back (setup +10.1 ps, hold
+2.1 ps, equal to the final report), check-floorplan (11 items), check-gds (highest metal M7), check-vt
(SLVT 1,360 of 42,992 instances, 3.16%), scan-shift (16 chains of 545 and 546 flip-flops and one of 63,
610 shift cycles at 10 ns) and xcheck.

=========================== ======================== ======================== ==============================
figure                      first sign-off (b6a211c) grid run 6 (41ef0b8)     clean checkout (3317b98)
=========================== ======================== ======================== ==============================
setup slack, SS             +11.5 ps                 +8.3 ps                  +10.1 ps
hold slack, FF              +3.4 ps                  -7.3 ps (open)           +1.9 ps
static drop VDD, VSS        9.9%, 18.8%              2.09%, 2.28%             2.09%, 2.28%
clock skew, latency (SS)    44 ps, 286 ps            36 ps, 293 ps            36 ps, 292 ps
port skew                                                                     19 ps
power (workload, TT)        144.2 mW                 144.4 mW                 144.2 mW, 121.7 mW of it in
                                                                              the 20 macros
placed cells                44,322                   44,412                   42,992
utilization                 49.6%                    49.7%                    49.4%
wire length                                          519,502 um               519,551 um
router violations, DRC      0, 0                     0, 0                     0, 0
mutants caught, coverage                                                      29 of 30, lines 99.6%,
                                                                              branches 99.4%
=========================== ======================== ======================== ==============================

The sign-off's notes stand as before. Paths that touch the register files rest on their typical-only
timing view and are estimates, and so are the power and the drop, which take the macros' power from their
Liberty (6.1 mW each at 1.1 GHz, against the 3 and 4 mW that the specification assumes). DRC ran its deck
on 56 of the die's 280 windows, and 36,376 markers in 13 rules that stock blocks also break were not
judged. The equivalence check left 9 of 28,739 compare points to 20,000 random cycles. The mutant that
survives is in ``grc_ahb_slave`` and changes ``ahb_hrdata`` only outside a completed read.
