# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 57,500 standard cells after synthesis.

![Routed layout](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is not signed off.**
The RTL is frozen at commit 56bb2b5 (observe points added), and later RTL changes need a reason from a report, a review or a failing test.
The RTL passes its testbench, coverage and mutation checks, and CI runs the flow through placement.
The back end of the frozen RTL ran through scan stitching, the clock tree and global and detailed routing to a final database, GDS and views, without the routed ECO stage.
The whole `signoff` run on it (R11) ends `SIGNOFF OPEN`: 25 checks pass, and ir, slack, clocks and electrical are open.
A second pass (R12) rebuilt the grid with M8 and M9 filled, a clock tree with repaired leaves and a second balance on global routes, and reached detailed routing with no violations and hold at -80.0 ps (from -174.4) on extracted wires, while setup stayed at -274.8 ps.
Its ECO stage did not complete, so R12 has no final database or sign-off run, and every sign-off figure below is still R11's.
Every open item is listed in `signoff/pending`, and the run records in `runs/` give the figures below.

## Targets

R11 is the first whole `signoff` run, on the routed database that the flow of 511c3b9 built from the frozen RTL without the routed ECO (`ECO=0`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | -255.8 ps in func (1,010 endpoints), -33.6 ps at TT; -274.8 ps routed with extracted parasitics before the ECO (1,432 endpoints) | R11; R12 at 2794c0c |
| Hold at FF | >= 0 | -174.4 ps func (940 endpoints), -183.4 ps shift (953); -80.0 ps func routed with extracted parasitics before the ECO (1,020 endpoints) | R11; R12 at 2794c0c |
| Slew | Liberty's limit (320 ps) | 735 pins over at SS, worst 671 ps | R11 |
| Cells | about 48,000 (estimate) | 57,467 after synthesis with LANES = 8, 65,173 routed | R08 at 56bb2b5, own netlist check on R11's netlist |
| Outline | 4:1 from 52% utilization | core 441.342 x 110.160 um, die 445.662 x 114.480 um | floorplan of 56bb2b5 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, no overflow, no router violations | R10 |
| SLVT cells | <= 25% | 10.6% routed | own netlist check on R11's netlist |
| Static IR drop at workload power | <= 2.4% | 5.74% on VDD, 4.51% on VSS; 2.71% and 2.86% on the same database with feed points along the straps under each bump; the filled M8 and M9 not yet measured | R11; `signoff --only ir` in R12 |
| Idle standard-cell power | <= 15% of workload | 7.1% on R11's routed netlist | own power check of ae70b65 on R11's netlist (R12) |
| Stream standard-cell power | <= 40% of workload | 46.3% on R11's routed netlist | own power check of ae70b65 on R11's netlist (R12) |
| Flops behind clock gates | >= 90% | 99.0% (95.1% below the root gate) | own netlist check on R11's netlist |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` in R11 |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` in R11 |
| Testbench, coverage, mutants | pass | pass: 12 runs; lines 99.7%, branches 96.9%; 28 of 30 and 19 of 20 mutants caught | R11 |
| Gate-level simulation | pass | pass on the synthesized and the routed netlist | R11 |
| Scan chains | 8, balanced within 1% | 1,516 to 1,517 flops, shift check passes on the routed netlist | own scan check on R11's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
The CI run (`.ci/run`, which calls `make ci`) passed in a fresh clone of f83423f with an empty HOME: 6 steps passed, 0 failed, in about 26 minutes at 8 threads (23 of them in the flow through placement, beside the scan check of R12), against an aim of 20.

## Open items

- Setup after routing: -274.8 ps in R12, almost all on the enable checks of clock gates whose clock pins sit 150 to 220 ps above their registers (lane gates of lane 1 worst). Repair at global route stops at -181 ps there. The gates need to drive shallower subtrees, or to be cloned nearer their registers.
- Hold after routing: -80.0 ps in R12 (-174.4 ps in R11), with 206 ps of register skew on global routes after the second balance. Hold repair on the routed wires has never run, because the ECO stage has not completed: its detailed route stops with a segmentation fault after thousands of connectivity breaks on nets it did not touch (R12).
- R11's leaf nets reached 88 fF and 620 ps of clock slew (clock-slew, pulse-width and electrical items). The tree stage now cuts wide leaves, but no sign-off run has measured the clock items since.
- Port registers are up to 49 to 75 ps from the mean clock arrival, against 44.4 ps (R11).
- Static IR drop is 5.74% on VDD and 4.51% on VSS against 2.4% in R11. Feed points along the straps read 2.71% and 2.86% on that database, and the filled M8 and M9 are not yet measured.
- The four-state reset check failed on R11's netlist because six scan chains ended on flops without a reset. Stitching now ends every chain on a reset flop, and the check passes on R12's routed netlist (written before the ECO), but not yet on a final netlist.
- Stream power is 46.3% of the workload's standard-cell power on R11's netlist against 40%, with the clock taking 5.1 of 8.2 mW.
- `repair_design` after the new clock tree stopped with a segmentation fault three times (cause not found), so the tree stage leaves slew repair to global routing.
- The global route stage of R12 built a clock loop in lane 1 and left 274 delay buffers without supplies. Both are fixed in the scripts since, and the ECO stage repairs them on R12's database, but no database of the fixed scripts has been built. On R12's routed netlist the scan shift check fails on the two chains that hold the 11 looped registers.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- Three mutants survive: a power-only term of the root wake, a redundant term of the result stage's busy flag and bit 19 of the row counter (R08).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS` counts as signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
Nothing else is fetched.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the function checks of `signoff` (lock, design, bench, coverage, mutants) beside the flow through placement, then the floorplan check, `signoff --early` on the placed database, the four-state reset check and the netlist check |
| `make bench` | All testbench runs in Verilator |
| `make place` | Synthesis, floorplan, power grid, taps, scan flop swap and placement |
| `make back-end` | Scan stitching, clock tree, routing, the final database, GDS and views |
| `make signoff` | Everything from a clean checkout, then the whole `signoff` run and our own checks |

`build/` holds every result and may be a link to a cache folder.
Each stage is redone when the content of its inputs changes.
