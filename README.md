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
Two have followed since, and no layout has been built from either, so every layout figure below is from the RTL of 56bb2b5.
A disabled lane reads as idle with an event parked in its slot, for the random bench's failing seed (see the open items).
The table strobes, row, read-back word and idle flags between the configuration and the lanes are registered at both ends, for R13's setup paths of up to -165 ps across the block; a table read now takes 8 `pclk` cycles, the interface's limit.
The RTL passes its testbench, coverage and mutation checks, and CI runs the flow through placement.
The latest layout (R13, built by 02dc34a with `ECO=0`) went through global and detailed routing with no violations to a final database, GDS and views, and through a whole `signoff` run, which ends `SIGNOFF FAIL`.
Its final database holds a clock loop: a split leaf buffer of lane 1 takes its input from its own output, so four registers have no clock.
That one fault fails structure, crossings, constrained, equiv and rtl, and stops the simulations behind gatesim, power and IR, so R13 has no power or IR figure.
The leaf balance and the ECO stage are fixed since, but no database has been built with them.
The ECO stage has still never completed: its detailed route beside the existing wires diverged to millions of violations, and a trial that routes the whole block again was still converging when stopped (R13).
Every open item is listed in `signoff/pending`, and the run records in `runs/` give the figures below.

## Targets

R13 is the latest whole `signoff` run; R11 was the first.
Figures that R13 could not measure are R11's or R12's, as named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | -298.4 ps in func (1,122 endpoints), -56.4 ps at TT (33) | R13 at 02dc34a (ECO=0) |
| Hold at FF | >= 0 | -72.2 ps func (956 endpoints), -72.2 ps shift (994); -57.0 ps func at SS (280) | R13 at 02dc34a (ECO=0) |
| Slew | Liberty's limit (320 ps) | 526 pins over at SS, worst 613 ps | R13 at 02dc34a (ECO=0) |
| Clock-pin slew | 60 ps | 505 of 12,115 pins over at TT, worst 274 ps | R13 at 02dc34a (ECO=0) |
| Port register skew | 44.4 ps | 51.3 ps at SS, 45.7 at TT, 64.3 at FF (6, 1 and 172 of 568 registers over) | R13 at 02dc34a (ECO=0) |
| Cells | about 48,000 (estimate) | 57,467 after synthesis with LANES = 8, 65,715 routed | R08 at 56bb2b5, R13 |
| Outline | 4:1 from 52% utilization | core 441.342 x 110.160 um, die 445.662 x 114.480 um | floorplan of 56bb2b5 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, no overflow, no router violations | R13 |
| SLVT cells | <= 25% | 10.6% routed | own netlist check on R11's netlist |
| Static IR drop at workload power | <= 2.4% | 5.74% on VDD, 4.51% on VSS; 2.71% and 2.86% on the same database with feed points along the straps under each bump; the filled M8 and M9 not yet measured | R11; `signoff --only ir` in R12 |
| Idle standard-cell power | <= 15% of workload | 7.1% on R11's routed netlist | own power check of ae70b65 on R11's netlist (R12) |
| Stream standard-cell power | <= 40% of workload | 46.3% on R11's routed netlist | own power check of ae70b65 on R11's netlist (R12) |
| Flops behind clock gates | >= 90% | 99.0% (95.1% below the root gate) | own netlist check on R11's netlist |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` in R13 |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` in R13 |
| Testbench, coverage, mutants | pass | pass: 12 runs; lines 99.7%, branches 96.9%; 28 of 30 and 19 of 20 mutants caught | R13 |
| Gate-level simulation | pass | pass on the synthesized netlist; the routed netlist's bench does not build (clock loop) | R13 |
| Scan chains | 8, balanced within 1% | 1,516 to 1,517 flops; shift check passes on seven chains of R13's final netlist and fails on chain 1 (clock loop) | own scan check on R13's netlist |
| Four-state reset | no unknown control output after reset | passes on the RTL and on R13's final netlist | own reset check on R13's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
The CI run (`.ci/run`, which calls `make ci`) passed in a fresh clone of e3704b8 with an empty HOME: 6 steps passed, 0 failed, in 1,509 s (about 25 minutes) at 8 threads, beside the ECO trial of R13, against an aim of 20.

## Open items

- Clock loop in R13's final database (leaf_13088_010172 of lane 1, four registers without a clock). The leaf balance now refuses any net below the moving leaf, and the ECO stage moves a looped buffer onto its own gate's subtree, but neither has been through a build.
- The ECO stage has never completed. In R13 its hold repair took hold from -83.1 to -35.2 ps on the extracted wires (+0.7% area), but its detailed route beside the old wires reached 2.6 million violations in its first iteration and was stopped. The stage now destroys every signal wire and routes the whole block again; a trial of that on R13's database went from 36,622 to 8,540 violations in four iterations at 6 threads, where the route stage had 348, and was stopped unfinished (R13).
- Setup after routing: -298.4 ps in R13, on clock-gate enable checks. The worst start from free-running registers that hang below a chain of 15 delay buffers and a two-level tree with 261 ps of clock slew, clocked 389 ps after the gate they feed. They need leaves of their own, and the gates need to sit nearer their registers' arrival. Repair at global route stops at -180 ps there, and legalizing its cells costs another 80 ps.
- Hold after routing: -72.2 ps in R13, since no hold repair ran on the routed wires.
- Clock-pin slew (274 ps against 60) and port register skew (up to 64.3 ps at FF against 44.4 ps), R13.
- Static IR drop is 5.74% on VDD and 4.51% on VSS against 2.4% in R11. Feed points along the straps read 2.71% and 2.86% on that database, and the filled M8 and M9 are not yet measured (R13's activity simulation does not build).
- Stream power is 46.3% of the workload's standard-cell power on R11's netlist against 40%, with the clock taking 5.1 of 8.2 mW.
- `repair_design` after the new clock tree stopped with a segmentation fault three times (cause not found), so the tree stage leaves slew repair to global routing.
- The random bench (`tb/run_random.sh`) failed from seed 1 on the frozen RTL: the assertion "The queue loads only an empty slot" in `mor_lane.sv` fired at 48,852 ns. A refill for lane 3 was granted in the cycle in which an APB write cleared that lane's enable, and the event reached the slot after `slot_free` had fallen. The lane then held the event and could never read as idle, so `TABLE_COMMAND` was refused until the lane was enabled again. A disabled lane now reads as idle with an event in its slot, the assertion checks the slot itself, and `doc/interface.rst` says where such an event waits. Seeds 1 to 12 pass 100,000 cycles, CI runs seeds 1 to 4, and the directed run `lane_disable` fails on the frozen RTL (the lane's idle bit never comes within 2,256 cycles) and passes now. The refill race itself is hit only by the random bench, and no layout has this change yet.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- Three mutants survive, and none can be caught by a short bench run. Two change no output of the block: `writer_busy` stuck at 1 in the root wake keeps the root clock running, and `|entry_valid_next` in the result stage's busy flag is covered by the lanes' and queue's busy flags; only clock power or a look inside would show them. The third, bit 19 of the writer's row counter, shows after 2^19 rows, which only the offset wrap run reaches (it fails there on the mutant), and that run is too long for the bench's list.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only its `SIGNOFF PASS` counts as signed off.
It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
Nothing else is fetched.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: the function checks of `signoff` (lock, design, bench, coverage, mutants) beside the flow through placement, then the floorplan check, `signoff --early` on the placed database, the four-state reset check, the netlist check and the random bench from seeds 1 to 4 |
| `make bench` | All testbench runs in Verilator |
| `tb/run_random.sh [cycles] [seed ...]` | Random traffic, APB writes and core resets against the RTL's assertions |
| `make place` | Synthesis, floorplan, power grid, taps, scan flop swap and placement |
| `make back-end` | Scan stitching, clock tree, routing, the final database, GDS and views |
| `make signoff` | Everything from a clean checkout, then the whole `signoff` run and our own checks |

`build/` holds every result and may be a link to a cache folder.
Each stage is redone when the content of its inputs changes.
