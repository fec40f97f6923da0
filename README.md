# choshi-grc

choshi-grc is the indexed-gather return coalescer of one core of a long-vector processor. It takes 64-byte
line responses from the L2 return network, writes each line's 32-bit words into the element slots that the
line's element list names, and drains every completed 256-element vector to the vector register file at 16
elements a cycle. It is built flat in ASAP7 on a seven-layer metal stack (M1 to M7) at 1.1 GHz at the slow
corner, with 16 staging banks and 20 two-port 128x64 register-file macros. A 1.2 GHz speed grade
(choshi_grc_1200) and a 12-bank derivative (choshi_grc_b12) are built beside it in folders of their own.
The current releases are 1.2 of the block, 2.2 of the grade and 3.4 of the derivative, whose register-file
port clocks are gated.

![routed layout of release 1.2](runs/reset_entry.png)

## Targets and results

These are the targets and results of release 1.2, the block's current release. A whole sign-off of commit
6dff75c from a clean checkout ended in SIGNOFF PASS (record: [runs/reset_entry.rst](runs/reset_entry.rst)).
Figures come from that run unless the last column names another. Figures that involve the register-file
macros rest on their typical-only timing view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (func, shift) | 909 ps, 27 ps uncertainty, 5% OCV | +14.4 ps worst slack | sign-off |
| hold at FF (func, shift) | 8 ps uncertainty | +2.1 ps worst slack | sign-off |
| fabric clock | 2.5 ns | met | sign-off |
| line rate | 100% | 100% | bench, test=workload |
| write latency | at most 6 cycles | 5 cycles | bench, test=workload |
| vector drain | 16 cycles | 16 cycles | bench, test=workload |
| SLVT share | at most 28% of instances | 3.56% | check-vt |
| utilization (cells after scan and macros over the core) | 46% | 45.6% after the scan swap, 49.1% routed | check-floorplan, sign-off |
| outline | 1.5:1, long sides north and south | die 197.208 x 133.380 um (1.48:1), core 192.888 x 129.060 um (1.49:1) | check-floorplan, sign-off goal |
| static IR drop per rail | at most 3% | VDD 2.09%, VSS 2.28% | sign-off |
| instances | about 50,000 | 41,704 placed cells without fill, taps and decaps; 1,122 of them hold buffers | sign-off, hold buffer report on the same layout |
| top layer | M7, no shape above | M7 | check-gds |
| scan | 16 chains, full scan | 16 chains of 545 to 546 flip-flops, 64 on hclk | scan-shift, check-floorplan |
| power | | 144.4 mW at TT on the workload, 121.7 mW of it in the macros | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, nothing in signoff/pending | sign-off |

## Status

Every release in the table below is signed off from a clean checkout of its commit, and `signoff/pending`
is empty. Releases 1.2, 2.2 and 3.4 are the current ones: no port takes a transfer at the edge at which the
core reset acts, and `ahb_hreadyout` is high while `hresetn` is low. The earlier releases lack both, and
their sources are those of their commits. Release 1.1's ECO stage and release 3.2's metal-only stage run at
commits d098989 and 1aa0cb0, since the later layouts no longer start from their databases. Each release's
figures, open items and known limits are in [doc/releases.rst](doc/releases.rst), one section a release.

## Releases

A new release adds its row at the end. The commit is the one whose clean checkout the release was signed
off from, and the views are built by the make target named, with their read-back.

| release | level | what it changed | sign-off commit | verdict | run record | hand-off views |
|---|---|---|---|---|---|---|
| 1.0 | choshi_grc | first hand-off of choshi_grc | 6ee2cac | SIGNOFF PASS, 29 checks | [runs/signoff_release.rst](runs/signoff_release.rst) | `make views` at commit 6ee2cac, `build/views` |
| 1.1 | choshi_grc_eco1 | cell ECO: register offsets that hold no register answer ERROR (8 cells in the fill, 21 nets rerouted) | d098989 | SIGNOFF PASS, 30 checks | [runs/eco1.rst](runs/eco1.rst) | `make eco1-views` at commit d098989, `build/eco1/views` |
| 2.0 | choshi_grc_1200 | speed grade choshi_grc_1200, `clk` at 833 ps, new intake and drain units | 2ec3992 | SIGNOFF PASS, 29 checks | [runs/grade1200.rst](runs/grade1200.rst) | `make grade-1200` at commit b8be58a, `build/g1200/views` |
| 2.1 | choshi_grc_1200 | the grade with each register-file port clocked by its enable, in place of 2.0 | 17d19eb | SIGNOFF PASS, 29 checks | [runs/grade1200_power.rst](runs/grade1200_power.rst) | `make grade-1200` at commit 17d19eb, `build/g1200/views` |
| 3.0 | choshi_grc_b12 | 12-bank derivative choshi_grc_b12 in an outline of its own | b9d6931 | SIGNOFF PASS, 29 checks | [runs/b12.rst](runs/b12.rst) | `make b12` at commit b9d6931, `build/b12/views` |
| 3.1 | choshi_grc_b12_spares | 3.0 with 43 spare-cell islands and the revision in `ID[7:0]` | cd7e8e2 | SIGNOFF PASS, 29 checks | [runs/b12_spares.rst](runs/b12_spares.rst) | `make b12-spares` at commit cd7e8e2, `build/b12_spares/views` |
| 3.2 | choshi_grc_b12_eco1 | metal-only ECO: 3.1 with writes to `ID`, `OCCUPANCY` and `CONFIG` refused and revision 0x02 | 1aa0cb0 | SIGNOFF PASS, 30 checks | [runs/b12_eco1.rst](runs/b12_eco1.rst) | `make b12-eco1-views` at commit 1aa0cb0, `build/b12_eco1/views` |
| 3.3 | choshi_grc_b12_gated | new base layers: 3.2's refusal in the RTL, revision 0x03, each of the 32 register-file port clocks gated (81.5 mW against 115.0) | 112562e | SIGNOFF PASS, 30 checks | [runs/b12_gated.rst](runs/b12_gated.rst) | `make b12-gated` at commit 112562e, `build/b12_gated/views` |
| 1.2 | choshi_grc_eco1 | release 1.1 laid out anew with the ports mended at a reset: no transfer at the edge at which the core reset acts, `ahb_hreadyout` high while `hresetn` is low | 6dff75c | SIGNOFF PASS, 30 checks | [runs/reset_entry.rst](runs/reset_entry.rst) | `make eco1-views`, `build/eco1/views` |
| 2.2 | choshi_grc_1200 | release 2.1 with the same mend, laid out anew | c99bb61 | SIGNOFF PASS, 29 checks | [runs/reset_entry.rst](runs/reset_entry.rst) | `make grade-1200`, `build/g1200/views` |
| 3.4 | choshi_grc_b12_gated | new base layers: release 3.3 with the same mend and revision 0x04 | 32c2eff | SIGNOFF PASS, 30 checks | [runs/reset_entry.rst](runs/reset_entry.rst) | `make b12-gated`, `build/b12_gated/views` |

[doc/integration.rst](doc/integration.rst) describes each view and what each release changes at the
block's edge.

## Using it

The project needs the machine's `signoff` command (the sign-off), the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`), Verilator, OpenROAD, KLayout, Python 3, and the synthesis, layout,
simulation and equivalence tools listed under [Tools](#tools).

| command | what it does |
|---|---|
| `make ci` | the test command, in six lanes side by side: release 1.2's checks and flow through global placement, the 16-bank RTL without release 1.1's patch through global placement, the speed grade, the derivative, release 3.1 with release 3.2's patches, and release 3.4 |
| `make bench`, `make bench-12` | the testbench with the simulator, at 16 banks and on a 12-bank copy |
| `make model` | the two protocol models (needs the rumur package) |
| `make eco1-place`, `make eco1-layout`, `make eco1-views` | release 1.2's layout through placement, through routing and the ECO rounds, and its hand-off views with their read-back (`make place`, `make eco` and `make views` do the same for the 16-bank RTL without release 1.1's patch) |
| `make hold-buffers`, `make correlate` | the hold buffers of the final layout by class, and the flow's hold slack beside a sign-off run's |
| `make signoff-eco1`, `make signoff-1200`, `make signoff-b12-gated` | the current releases 1.2, 2.2 and 3.4 from a clean checkout to GDS, the views, the project's own checks, then the whole sign-off, each with its own configuration in `signoff/` (`SIGNOFF_FLAGS=--record` records its figures) |
| `make signoff`, `make signoff-b12`, `make signoff-b12-spares` | the same for the configurations of releases 1.0, 3.0 and 3.1 on the current sources, whose layouts the frozen checks start from |
| `make help` | every target, among them each release's own, which its section of [doc/releases.rst](doc/releases.rst) lists |

`build/` holds every result and is rebuilt from the committed files. The technology derivation script is
`flow/derive_tech.py`, and the seven-layer technology LEF it writes is in `build/tech/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification and the plan, with the floorplan and
  clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/releases.rst](doc/releases.rst): each release with its sign-off, figures and known limits
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [doc/verification.rst](doc/verification.rst): the testbench, its results and the checks beyond sign-off
- [runs/README.rst](runs/README.rst): the table of runs and their records

## Tools

[tools/README.rst](tools/README.rst) names the synthesis, layout, simulation and equivalence tools with
their versions and says which tool runs each step. Everything that names them stands in `tools/`.
