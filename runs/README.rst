Runs
====

One row for each run that decided something. Setup is at SS in the functional mode, hold at FF. Flow
figures use the flow's own timing (ideal clocks before the tree); sign-off figures use sign-off's own
extraction. Figures that involve the register files rest on their typical-only timing view and are
estimates.

============================ ================= ========= ========== ======== =============== ====== ============================
run (record)                 stage reached     WNS (ps)  TNS (ps)   hold     overflow        DRC    area
============================ ================= ========= ========== ======== =============== ====== ============================
trial synthesis              synthesis         +11 est.                                             34,657 cells
placement, bank regions      detailed place    -73.2     -2,242                                     44,102 instances
(``placement.rst``)
first placement              detailed place    -27.2     -196                61 edges, free         41,647 instances, 47.8%
(``placement.rst``)                                                          tracks
routed, ECO                  ECO after route   -1.0      -1         +3.8     59 edges, free  0      46,327 instances, 49.6%
(``routing.rst``)                                                            tracks
first sign-off               sign-off          +11.5     0          +3.4                     0      core 24,894 um2, 49.6%
(``signoff_first.rst``)
bump origin                  sign-off ir                                                            VDD 11.0%, VSS 11.1% drop
(``power_grid.rst``)
grid runs 1 to 5             detailed route                                  42 to 98 edges  17-55  drop est. 2.1 to 2.5%,
(``power_grid.rst``)                                                                                not routed clean
grid run 6                   sign-off, part    +8.3      0          -7.3                     0      VDD 2.09%, VSS 2.28% drop,
(``power_grid.rst``)                                                                                44,412 cells, 49.7%
whole sign-off, run 6        sign-off          +8.3      0          -7.3                     0      SIGNOFF OPEN, drop 2.28%
(``signoff_run6.rst``)
closure run 7                ECO after route   -15.2     -75.5      +9.2                     0      1,365 ECO delay cells
(``closure.rst``)
closure runs 8 to 10         ECO after route   -4.4 to   -14.2 to   +7.4 to                  0      3,184 to 4,204 hold buffers
(``closure.rst``)                              +2.7      0          +9.0
closure run 11               sign-off, part    +10.1     0          +1.9                     0      1,508 hold buffers,
(``closure.rst``)                                                                                   44,997 cells, 49.4%
placement density 0.52,      detailed place    +29.4                                                HPWL +6% and +14%
0.45 (``closure.rst``)       and +47.9
clean-checkout sign-off      sign-off          +10.1     0          +1.9                     0      SIGNOFF PASS, drop 2.28%,
(``signoff_release.rst``)                                                                           42,992 cells, 49.4%
release sign-off, 1.0        sign-off          +10.1     0          +1.9                     0      SIGNOFF PASS, 29 checks,
(``signoff_release.rst``)                                                                           same layout
release 1.1 ECO              ECO after route   +10.1     0          +2.1                     0      8 cells added, none moved,
(``eco1.rst``)                                                                                      21 nets rerouted
clean-checkout sign-offs,    sign-off          +10.1     0          +1.9                     0      SIGNOFF PASS both, 1.1:
1.0 and 1.1 (``eco1.rst``)                                                                          43,000 cells, frozen met
grade trial, release 1.1     ECO after route   -2.0      -5.5       +2.1                     0      833 ps, 44,525 instances
RTL (``grade1200.rst``)
grade, intake or drain unit  ECO after route   +23.3 and +0.0       +2.1 and                 0      44,745 and 46,131
alone (``grade1200.rst``)                      +1.9                 +2.0                            instances
grade, both units            ECO after route   +8.4      0          +2.2                     0      46,277 instances, 49.9%
(``grade1200.rst``)
grade development sign-off   sign-off          +7.8      0          +1.8                     0      all but coverage passed,
(``grade1200.rst``)                                                                                 drop 2.49%, 158.0 mW
clean-checkout sign-offs,    sign-off          +7.8      0          +1.8                     0      SIGNOFF PASS all three,
1.0, 1.1, 2.0                                                                                       2.0: 44,272 cells, 49.9%,
(``grade1200.rst``)                                                                                 frozen met, 1.0 DEF same
2.1, gates with a wire from  sign-off          +0.7      0          +2.0                     0      104.9 mW, 80.5 mW macros;
the tap to each gate                                                                                mutants did not build
(``grade1200_power.rst``)
2.1, hold before routing     ECO after route   +0.1      0          +2.1                     0      not kept
beyond 20 ps
(``grade1200_power.rst``)
2.1, one tap buffer per      sign-off, part    +2.0      0          +2.1                     0      line data +13.7 ps
register file
(``grade1200_power.rst``)
2.1, ECO setup floor +5 ps   sign-off, part    +4.1      0          +2.1                     0      44,329 cells, 49.9%
(``grade1200_power.rst``)
clean-checkout sign-offs,    sign-off          +4.1      0          +2.1                     0      SIGNOFF PASS all three,
2.1, 1.0, 1.1                                                                                       104.9 mW, drop 1.70%,
(``grade1200_power.rst``)                                                                           1.0 DEF same
b12 trial, first settings    global route      -35.1                         157 tracks,            list lift 8.64 um, M7 2.7,
(``b12.rst``)                                                                free tracks            density 0.62
b12 trial, same, lane order  global route      -37.8                         498 tracks             pins in lane order
(``b12.rst``)
b12 trial, lift 12, M7 2.16  global route      -23.6                         151 tracks             drop VDD/VSS 15.2/16.8 mV
(``b12.rst``)                                                                                       on placement
b12 trial, density 0.55      global route      -8.7                          45 tracks              kept; 554,977 um wire;
(``b12.rst``)                                                                                       drop 15.7/20.1 mV at tree
b12 trial, lift 14, origin   global route      -50.5                         30 tracks              not kept
y 22.7 (``b12.rst``)
b12, kept settings, lane     global route      -38.3                         879 tracks on          617,464 um wire
order (``b12.rst``)                                                          796 edges
b12 first full pass          sign-off          +16.4     0          +1.8                     0      SIGNOFF PASS after
(``b12.rst``)                                                                                       --record; 38,445 cells,
                                                                                                    49.7%, drop 2.39%, 115.2 mW
release 3.0, clean checkout  sign-off          +16.4     0          +1.8                     0      SIGNOFF PASS, same DEF;
(``b12.rst``)                                                                                       1.0, 1.1, 2.1 PASS again
3.1 islands, uniform 20 um   islands stage                                                          51 islands, 16 added,
lattice (``b12_spares.rst``)                                                                        not kept
3.1 islands, band lines      islands stage                                                          43 islands, 2 added, 14.97
(``b12_spares.rst``)                                                                                um farthest; kept
3.1 development sign-off     sign-off          +11.5     0          +2.1                     0      9 checks failed: tie nets
(``b12_spares.rst``)                                                                                named as their tie cells
3.1 development, nets        sign-off          +11.5     0          +2.1                     0      all but record; 38,152
renamed (``b12_spares.rst``)                                                                        cells, 50.0%, drop 2.48%
release 3.1, clean checkout  sign-off          +11.5     0          +2.1                     0      SIGNOFF PASS; same DEF,
(``b12_spares.rst``)                                                                                3.0 DEF 9b6f9b93 again
release 3.2, ECO dev run     sign-off          +10.5     0          +2.1                     0      SIGNOFF FAIL on record only;
(``b12_eco1.rst``)                                                                                  0 cells changed, 38 nets
release 3.2, clean checkout  sign-off          +10.5     0          +2.1                     0      SIGNOFF PASS; 3.1 DEF a3109115,
(``b12_eco1.rst``)                                                                                  8 masks (M2-M5, V1-V4)
3.3 first full pass          sign-off, part    +18.7     0          +1.3     78 edges, free  0      81.46 mW; hold too thin,
(``b12_gated.rst``)                                                                                 ECO hold margin raised to 4
3.3 hold margin 4            sign-off, part    +18.7     0          +3.5                     0      slack and electrical PASS
(``b12_gated.rst``)
release 3.3, clean checkout  sign-off          +18.7     0          +3.5                     0      SIGNOFF PASS, 81.47 mW;
(``b12_gated.rst``)                                                                                 38,299 cells, 50.1%
1.2, accept on lr_ready      ECO after route   -28.3     -358       +2.1                            hold gate on lr_valid's path
(``reset_entry.rst``)                                                                               to the buffer gates
1.2, accept on ready_q       ECO after route   +12.8     0          +2.1                            kept
(``reset_entry.rst``)
release 1.2, clean checkout  sign-off          +14.4     0          +2.1                     0      SIGNOFF PASS, 144.41 mW;
(``reset_entry.rst``)                                                                               41,704 cells, 49.1%
release 2.2, clean checkout  sign-off          +19.1     0          +2.0                     0      SIGNOFF PASS, 105.96 mW;
(``reset_entry.rst``)                                                                               43,624 cells, 50.2%
============================ ================= ========= ========== ======== =============== ====== ============================

The trial synthesis ran on the RTL of commit ff9c562 and the placement runs on the RTL before the timing
fixes of commit c4d7768. The routed and first sign-off runs are on the layout that commit b6a211c
builds, and grid run 6 on the layout that commit 41ef0b8 builds. Closure run 11 is the layout that commit
17044f3 builds, and the clean-checkout sign-offs ran on commits 3317b98 and 6ee2cac (release 1.0), which build the same
layout. From closure run 7 on, the flow's figures are timed on sign-off's extraction. The release 1.1 ECO
and both clean-checkout sign-offs of its record ran on commit d098989. The speed grade's trial and unit runs ran on the
flow of commit b71d146 with the units named, and its development sign-off on the layout that commit
b71d146 builds. The clean-checkout sign-offs of all three releases ran on commit 2ec3992, whose grade
layout gives the same figures as b71d146's. Release 2.1's first run is the layout that commit 2ee12c3
builds, the hold trial a variant of it, the tap-buffer run commit 8668195's and the floor run commit
90b91e3's, whose layout the clean-checkout sign-offs of commit 17d19eb rebuilt byte for byte. The derivative's trials ran
on the working tree before commit f54c126, which holds the kept settings; its first full pass is the build
of commit 9d3329b, on a fresh machine, which gave the same final DEF as an earlier build of the same
settings. Release 3.0's sign-offs, the derivative's and the three earlier releases', ran on one clean
checkout of commit b9d6931. Release 3.1's islands trials and development sign-offs ran on the working tree before
commit af680b0, which holds the kept grid and the renamed tie nets and builds the same final DEF
(a3109115) as the second development run; its clean-checkout sign-off ran on
commit cd7e8e2. Release 3.3's first full pass is the layout that commit 4eca598's files build (hold margin
2), the second is commit b46aa7d's, whose final DEF (847579a9) the clean-checkout sign-off of commit
b792c3d and 112562e rebuilt byte for byte.

Bank count
----------

The first synthesis at 16 banks gave 34,657 cells (8,245 flip-flops) against the plan's estimate of
35,000, and the routed design has 46,327 instances without fill. NUM_BANKS is 16, the highest count
allowed, which is also the count nearest the planned 50,000 instances, since every lower count gives
fewer cells.
