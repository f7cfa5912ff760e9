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
Setup and hold are far from closed after routing, because the clock tree's branches came out much further apart on routed wires than the tree stage's estimate showed (R09, R10).
Every open item is listed in `signoff/pending`, and the run records in `runs/` give the figures below.

## Targets

R11 is the first whole `signoff` run, on the routed database that the flow of 511c3b9 built from the frozen RTL without the routed ECO (`ECO=0`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | -255.8 ps in func (1,010 endpoints), -33.6 ps at TT; -9.6 ps after the tree on estimated wires | R11; R09 at db20f64 |
| Hold at FF | >= 0 | -174.4 ps func (940 endpoints), -183.4 ps shift (953); +8.8 ps after the tree and shift repair on estimated wires | R11; R10 |
| Slew | Liberty's limit (320 ps) | 735 pins over at SS, worst 671 ps | R11 |
| Cells | about 48,000 (estimate) | 57,467 after synthesis with LANES = 8, 65,173 routed | R08 at 56bb2b5, own netlist check on R11's netlist |
| Outline | 4:1 from 52% utilization | core 441.342 x 110.160 um, die 445.662 x 114.480 um | floorplan of 56bb2b5 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, no overflow, no router violations | R10 |
| SLVT cells | <= 25% | 10.6% routed | own netlist check on R11's netlist |
| Static IR drop at workload power | <= 2.4% | 5.74% on VDD, 4.51% on VSS | R11 |
| Idle standard-cell power | <= 15% of workload | not measured on the routed netlist (the check's simulation fails, see open items); 1.8% on the placed netlist of 6086050 | own power check |
| Stream standard-cell power | <= 40% of workload | not measured on the routed netlist (the check's simulation fails, see open items); 22.1% on the placed netlist of 6086050 | own power check |
| Flops behind clock gates | >= 90% | 99.0% (95.1% below the root gate) | own netlist check on R11's netlist |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` in R11 |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` in R11 |
| Testbench, coverage, mutants | pass | pass: 12 runs; lines 99.7%, branches 96.9%; 28 of 30 and 19 of 20 mutants caught | R11 |
| Gate-level simulation | pass | pass on the synthesized and the routed netlist | R11 |
| Scan chains | 8, balanced within 1% | 1,516 to 1,517 flops, shift check passes on the routed netlist | own scan check on R11's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
The CI run (`.ci/run`, which calls `make ci`) passed in a fresh clone of d501e93 with an empty HOME: 6 steps passed, 0 failed, in about 31 minutes at 8 threads beside a sign-off run (24 of them in the flow through placement), against an aim of 20.

## Open items

- Timing after routing: setup -255.8 ps and hold -174.4 ps (func), -183.4 ps (shift), with 282 ps of clock skew on the routed wires against 92 ps estimated at the tree stage (R09 to R11). The tree stage must judge its balance on routed-like parasitics, and hold must be repaired after routing (the ECO stage exists but did not run in R11).
- One leaf net of lane 1's slot branch carries 88 fF, and its far flops see 620 ps of clock slew, which breaks the clock-slew, pulse-width and hold items.
- Port registers are up to 49 to 75 ps from the mean clock arrival, against 44.4 ps.
- Static IR drop is 5.74% on VDD and 4.51% on VSS against 2.4%, worst inside the bank row.
- The four-state reset check fails on the routed netlist because six of the eight scan chains end on flops without a reset, so those `scan_out` bits are unknown after reset.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- The power ratios have not been measured on the routed netlist: our power check's own simulation of that netlist stops at cycle 27 on the bench's reset assertion, while signoff's gate-level runs of the same netlist pass (cause not found).
- The route stage's own timing figure (extraction in the same session) reads setup +8.7 ps where the written SPEF and sign-off read -255.8 ps; the cause is not found (R11).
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
