# choshi-grc

choshi-grc is the indexed-gather return coalescer of one core of a long-vector processor. It takes 64-byte
line responses from the L2 return network, writes each line's 32-bit words into the element slots that the
line's element list names, and drains every completed 256-element vector to the vector register file at 16
elements a cycle. It is built flat in ASAP7 on a seven-layer metal stack (M1 to M7) at 1.1 GHz at the slow
corner, with 16 staging banks and 20 two-port 128x64 register-file macros.

![routed layout](runs/routed.png)

## Targets and results

Figures come from the runs named in the last column, all on the layout built from the commit given in
[runs/README.rst](runs/README.rst). Figures that involve the register-file macros rest on their
typical-only timing view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (func, shift) | 909 ps, 27 ps uncertainty, 5% OCV | +11.5 ps worst slack | sign-off slack run after the ECO |
| hold at FF (func, shift) | 8 ps uncertainty | +3.4 ps worst slack | sign-off slack run after the ECO |
| fabric clock | 2.5 ns | met | sign-off slack run after the ECO |
| line rate | 100% | 100% | bench, test=workload |
| write latency | at most 6 cycles | 5 cycles | bench, test=workload |
| vector drain | 16 cycles | 16 cycles | bench, test=workload |
| SLVT share | at most 28% of instances | 2.5% | check-vt on the final netlist |
| utilization (cells after scan and macros over the core) | 46% at the floorplan | 46% after the scan swap, 49.6% routed | placement and routing runs |
| outline | 1.5:1, long sides north and south | 193.05 x 129.06 um core (1.50:1) | floorplan check |
| static IR drop per rail | at most 3% | VDD 11.0%, VSS 11.1% (open) | power-grid run, bumps at the block's stated origin |
| instances | about 50,000 | 46,327 without fill | routing run |
| top layer | M7, no shape above | M7 | check-gds |
| sign-off | SIGNOFF PASS | not signed off: ir open, listed in signoff/pending | full sign-off run |

## Status

The design is not signed off. The whole sign-off passes every check but the static IR drop, which stands
in `signoff/pending` with its figures. The RTL is frozen at commit c4d7768; the outline that 46%
utilization gives from its netlist with scan flip-flops and macros is a die of 197.208 x 133.380 um
(26,304 um2) around a core of 192.888 x 129.060 um, and it is a goal of the sign-off configuration. The
figures above come from the full sign-off run on the layout that commit b6a211c builds, recorded in
[runs/signoff_first.rst](runs/signoff_first.rst).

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
