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
Four have followed, each listed with its reason in `doc/plan.rst`: a disabled lane reads as idle with an event parked in its slot (the random bench's failing seed), the table strobes, read-back word and idle flags between the configuration and the lanes are registered at both ends, each quarter of a lane's current row has its own copy of the buffer select, and a lane's `slot_free` no longer closes a loop through the queue.
A table read now takes 8 `pclk` cycles, the interface's limit.
The RTL passes its testbench, coverage and mutation checks, and CI passes on 0111173.

The latest layout with sign-off figures is still R13 (frozen RTL, built by 02dc34a with `ECO=0`), whose `signoff` run ends `SIGNOFF FAIL`.
Its final database holds a clock loop, which fails structure, crossings, constrained, equiv and rtl, and stops the simulations behind gatesim, power and IR.
R14 tried to trim the free-running registers' clock chains in the global route stage, and every try stopped there (EST-0104), so it has no database.
The trims now run in the tree stage.
R15, the first build of the new RTL, met setup at the tree stage (-0.1 ps on placement estimates, against -28.3 ps in R13), but its global route overflowed on M4 and M6 at the centre, because the stream pins and the writer had landed east of the middle.
Held within 30 um of the middle (R16), the north pins still followed a first placement to the east end of their window, and R16's global route was stopped unfinished after 22 extra iterations.
R17 fixes the north pins in the floorplan before any placement, which brought the writer to x = 194 um and a short trial route's overflow to 635.
Its tree stage now leaves the clock gates free for hold repair and takes out a delay chain shared by two shut observe gates, which took the stage's hold from -240.7 to -46.7 ps at setup -0.3 ps.
Its global route still did not converge in 50 extra iterations. The trial had put 412 of its 635 overflow on M6, the only horizontal layer over the macros, where the bank buses cross the centre.
M6 is now derated 0.05 instead of 0.15 in global routing, which took the trial from 635 to 49, and R17's global route was restarted with it; it ended with 563 overflow after 50 extra iterations (M6 384, M4 108).
After the tree, though, the same trial reads 1,632, about 1,000 of it from the nets of 3,662 hold buffers at the centre, so the next work is fewer hold buffers there rather than more routing iterations.
None of the layout figures below is from the new RTL, and every open item is listed in `signoff/pending`.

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
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` on 902c953 |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` on 902c953 |
| Testbench, coverage, mutants | pass | pass: 12 runs; lines 99.7%, branches 97.0%; 28 of 30 and 19 of 20 mutants caught | `signoff --only lock,design,bench,coverage,mutants` on 902c953 |
| Gate-level simulation | pass | pass on the synthesized netlist; the routed netlist's bench does not build (clock loop) | R13 |
| Scan chains | 8, balanced within 1% | 1,516 to 1,517 flops; shift check passes on seven chains of R13's final netlist and fails on chain 1 (clock loop) | own scan check on R13's netlist |
| Four-state reset | no unknown control output after reset | passes on the RTL and on R13's final netlist | own reset check on R13's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
The CI run (`.ci/run`, which calls `make ci`) passed in a fresh clone of 0111173 with an empty HOME: 7 steps passed, 0 failed, in 1,835 s at 8 threads (the flow through placement 1,645 s of it), beside a global route, against an aim of 20 minutes.

## Open items

- No routed layout has the RTL changes, the clock-loop guard, the tree-stage trims or the new ECO yet. R15, R16 and R17's first global route did not converge, all with overflow at the centre of the macro row (R15 to R17).
- The horizontal tracks over the central macros are nearly all used: M6 alone carries the 512 bank bus wires, the bank write data and the configuration bus across them. The lower M6 derating (R17) leaves the detailed router less room there, and it has not yet been seen to route.
- The two hold repairs insert 3,662 buffers, 2,179 of them at the centre, and a short trial route of the tree stage's database reads 1,632 overflow with them and 657 without (49 on the placed database and 157 after scan stitching, so the tree stage's own work adds about 500 that are not yet explained). 1,132 end on scan inputs in `shift`, where chains stitched by placement join registers on branches up to the tree's skew apart, and 630 chains feed the writer's data registers from its ungated skid, which the tree stage's trims make early (R17).
- Clock loop in R13's final database (leaf_13088_010172 of lane 1, four registers without a clock). The leaf balance now refuses any net below the moving leaf, and the ECO stage moves a looped buffer onto its own gate's subtree.
- The ECO stage has never completed. In R13 its hold repair took hold from -83.1 to -35.2 ps on the extracted wires (+0.7% area), but its detailed route beside the old wires diverged, and a trial that routed every net again from the route stage's guides stood at 8,540 violations after four iterations. The stage now routes the edited block afresh, globally and in detail, and repairs slew before hold; neither has run.
- Setup after routing: -298.4 ps in R13. Its worst paths started at free-running registers that the global route stage's swap to BUFx4 had left late; that swap and the trims that correct it now sit in the tree stage (R14). Trimming those chains also moves any clock gate below them, as lane 1's result gate in R14, so the branch balance must follow every trim.
- The result hand-off is a one-cycle path across the block: a lane's `result_valid` goes through the result stage's choice to `result_take` and back to the lanes' result gates (-161.8 ps in R13 at SS, -472.2 ps before repair in R14's trial). Registering it costs a cycle of the latency budget (136 of 140), which changes the plan, so it waits for a review.
- Hold after routing: -72.2 ps in R13, since no hold repair ran on the routed wires.
- Clock-pin slew (274 ps against 60) and port register skew (up to 64.3 ps at FF against 44.4 ps), R13.
- Static IR drop is 5.74% on VDD and 4.51% on VSS against 2.4% in R11. Feed points along the straps read 2.71% and 2.86% on that database, and the filled M8 and M9 are not yet measured (R13's activity simulation does not build).
- Stream power is 46.3% of the workload's standard-cell power on R11's netlist against 40%, with the clock taking 5.1 of 8.2 mW.
- `repair_design` after the new clock tree stopped with a segmentation fault three times (cause not found), so the tree stage leaves slew repair to global routing.
- A table read takes 8 `pclk` cycles, exactly the interface's limit, with about 5 core cycles to spare before a ninth. Reading the four words in an overlapped sequence would win a cycle back.
- The interface does not give a minimum width for `rst_n`. With `rst_n` low for one cycle, `s_axis_tready`, `ev_ready` and `res_valid` fall only two cycles after it drops, behind the synchronizer, so the bench's check that they fall at once does not hold for such a short reset and no run applies one.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- Three mutants survive, and none can be caught by a short bench run. Two change no output of the block: `writer_busy` stuck at 1 in the root wake keeps the root clock running, and `|entry_valid_next` in the result stage's busy flag is covered by the lanes' and queue's busy flags; only clock power or a look inside would show them. The third, bit 19 of the writer's row counter, shows after 2^19 rows, which only the offset wrap run reaches (it fails there on the mutant), and that run is too long for the bench's list.
- CI took 1,835 s on 0111173 beside a global route, against an aim of 20 minutes; the flow through placement takes 1,645 s of it.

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
