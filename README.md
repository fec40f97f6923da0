# choshi-grc

choshi-grc is the indexed-gather return coalescer of one core of a long-vector processor. It takes 64-byte
line responses from the L2 return network, writes each line's 32-bit words into the element slots that the
line's element list names, and drains every completed 256-element vector to the vector register file at 16
elements a cycle. It is built flat in ASAP7 on a seven-layer metal stack (M1 to M7) at 1.1 GHz at the slow
corner, with 16 staging banks and 20 two-port 128x64 register-file macros.

![routed layout](runs/power_grid.png)

## Targets and results

Figures come from the runs named in the last column; [runs/README.rst](runs/README.rst) gives the commit
behind each. The last whole sign-off ran on the layout that commit 41ef0b8 builds (record:
[runs/signoff_run6.rst](runs/signoff_run6.rst)). Figures that involve the register-file macros rest on
their typical-only timing view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (func, shift) | 909 ps, 27 ps uncertainty, 5% OCV | +8.3 ps worst slack | whole sign-off, grid run 6 |
| hold at FF (func, shift) | 8 ps uncertainty | -7.3 ps on 42 line-port endpoints (open) | whole sign-off, grid run 6 |
| fabric clock | 2.5 ns | met | whole sign-off, grid run 6 |
| line rate | 100% | 100% | bench, test=workload |
| write latency | at most 6 cycles | 5 cycles | bench, test=workload |
| vector drain | 16 cycles | 16 cycles | bench, test=workload |
| SLVT share | at most 28% of instances | 3.0% | check-vt, grid run 6 |
| utilization (cells after scan and macros over the core) | 46% | 45.8% after the scan swap, 49.7% routed | check-floorplan and sign-off, grid run 6 |
| outline | 1.5:1, long sides north and south | die 197.208 x 133.380 um (1.48:1), core 192.888 x 129.060 um (1.49:1) | check-floorplan |
| static IR drop per rail | at most 3% | VDD 2.09%, VSS 2.28% | whole sign-off, grid run 6 |
| instances | about 50,000 | 44,412 placed cells without fill and taps | whole sign-off, grid run 6 |
| top layer | M7, no shape above | M7 | check-gds, grid run 6 |
| scan | 16 chains, full scan | 16 chains of 545 to 546 flip-flops, 63 on hclk | scan-shift, grid run 6 |
| sign-off | SIGNOFF PASS | not signed off: three items open in signoff/pending | whole sign-off, grid run 6 |

## Status

The design is not signed off. On the layout that the committed flow builds, the whole sign-off passes
every check but two: hold at FF misses by 7.3 ps on 42 paths from `lr_data` into the line buffer, and
`el_valid` has no port buffer after the ECO stage. Both came with the power grid that brought the static
drop under 3%, and both stand in `signoff/pending` with their figures; the next ECO round takes them up.
The RTL is frozen at commit c4d7768. The outline that 46% utilization gives from its netlist with scan
flip-flops and macros is a die of 197.208 x 133.380 um (26,304 um2) around a core of 192.888 x 129.060
um, and it is a goal of the sign-off configuration.

## Using it

The project needs the machine's `signoff` command (the sign-off), the ASAP7 platform of the installed
flow scripts (`$FLOW_HOME/platforms/asap7`), Verilator, OpenROAD, KLayout, Python 3, and the synthesis,
layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also says
which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, synthesis, the flow through global placement with its checks, equivalence of the placed netlist to the RTL, sign-off's early check, the floorplan and scan check and the checks' fault cases |
| `make bench`, `make bench-12` | the testbench with the simulator, at 16 banks and on a 12-bank copy |
| `make model` | the two protocol models (needs the rumur package) |
| `make place`, `make eco`, `make views` | the layout through placement, through routing and the ECO, and the hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification and the plan, with the floorplan and
  clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [doc/verification.rst](doc/verification.rst): the testbench, its results and the checks beyond sign-off
- [runs/README.rst](runs/README.rst): the table of runs and their records
