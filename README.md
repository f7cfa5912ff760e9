# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 57,500 standard cells after synthesis.

![Routed layout of R18](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is not signed off.**
The RTL is frozen at commit 56bb2b5 (observe points added), and later RTL changes need a reason from a report, a review or a failing test.
Four have followed, each listed with its reason in `doc/plan.rst`: a disabled lane reads as idle with an event parked in its slot (the random bench's failing seed), the table strobes, read-back word and idle flags between the configuration and the lanes are registered at both ends, each quarter of a lane's current row has its own copy of the buffer select, and a lane's `slot_free` no longer closes a loop through the queue.
A table read now takes 8 `pclk` cycles, the interface's limit.
The RTL passes its testbench, coverage and mutation checks, and CI passes on 7ded1b9.

The latest layout is R18 (RTL of 902c953, built by 43acdc0 with `ECO=0`), the first routed build of the current RTL.
Its whole `signoff` run leaves three checks open: slack (setup -50.0 ps at SS, hold -92.8 ps at FF, with no hold repair on the routed wires), clocks (clock-pin slew and port register skew) and electrical (slew); every other check passes, DRC, LVS, IR drop (1.49%) and the gate-level simulation included. The run was made with R13's pending list, so it ended `SIGNOFF FAIL` on the rows that no longer fail, which are now removed.
R15 to R17 each fixed one cause of overflow at the centre of the macro row (where the writer lands, how the north pins are ordered, the derating of M6), and each global route still ended with overflow.
R18 repairs hold after the tree with the kit's HB delay cells, which took the two hold repairs from 3,662 buffers to 1,484 cells and the stage's hold from -46.7 to -13.4 ps, and its global route ended with 116 overflow after 50 extra iterations, against 563 in R17. With M2 derated 0.3 instead of 0.5 and M6 not at all, the global route then came out clean, and the stage ended at setup +0.1 ps and hold -93.5 ps (219 endpoints, left to the ECO) with a skew of 168 ps at SS. Its detailed route converged to no violations in 51 minutes, the first of the new RTL; the final database, the ECO and the sign-off run on it are the next steps.
About 2,150 to 2,450 nets cross the centre of the block against roughly 2,300 horizontal tracks that the global router had there, some 950 of them by the plan itself (bank buses, table write data, write data, results), so the global route stage now goes on with any overflow that is left, and derates M2 and M6 less (R18).
R19 ran the ECO stage on R18's route and a whole `signoff` run on its result: timing improved, but its database failed the routing, DRC and LVS checks (see the open items), so the targets below stay R18's.
Every open item is listed in `signoff/pending`.

## Targets

R18 is the latest whole `signoff` run (43acdc0, `ECO=0`); R11 was the first.
Figures that R18 did not measure are older, as named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | -50.0 ps in func (437 endpoints); +111.4 ps at TT | R18 at 43acdc0 (ECO=0) |
| Hold at FF | >= 0 | -92.8 ps func (266 endpoints), -92.8 ps shift (293); -75.7 ps func at SS (41); no hold repair on the routed wires | R18 at 43acdc0 (ECO=0) |
| Slew | Liberty's limit (320 ps) | 549 pins over at SS, worst 549 ps | R18 at 43acdc0 (ECO=0) |
| Clock-pin slew | 60 ps | 309 of 12,248 pins over at TT, worst 323.6 ps | R18 at 43acdc0 (ECO=0) |
| Port register skew | 44.4 ps | within it at SS, 56.4 ps at TT, 72.5 ps at FF (1 and 172 of 571 registers over) | R18 at 43acdc0 (ECO=0) |
| Cells | about 48,000 (estimate) | 57,634 after synthesis with LANES = 8, 63,517 routed | R18 |
| Outline | 4:1 from 52% utilization | core 441.342 x 110.160 um, die 445.662 x 114.480 um at the freeze; 441.018 x 110.430 um core from the RTL of 902c953 | floorplan of 56bb2b5; R18 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, no overflow, no router violations, no DRC violations | R18 |
| SLVT cells | <= 25% | 10.6% routed | own netlist check on R18's netlist |
| Static IR drop at workload power | <= 2.4% | 1.49% (10.4 mV), with feed points along the M9 straps under each bump | R18 |
| Idle standard-cell power | <= 15% of workload | 4.9% on R18's routed netlist | own power check of 3390975 on R18's netlist (R19) |
| Stream standard-cell power | <= 40% of workload | 44.0% on R18's routed netlist (7.09 of 16.11 mW) | own power check of 3390975 on R18's netlist (R19) |
| Flops behind clock gates | >= 90% | 99.0% (94.5% below a unit gate) | own netlist check on R18's netlist |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` on 902c953 |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` on 902c953 |
| Testbench, coverage, mutants | pass | pass: lines 99.7%, branches 97.0%; 93.3% of mutants and 95.0% of control mutants caught | R18 |
| Gate-level simulation | pass | pass on the synthesized and the routed netlist | R18 |
| Scan chains | 8, balanced within 1% | 1,532 to 1,533 flops; the shift check passes on all eight chains of R18's final netlist | own scan check on R18's netlist |
| Four-state reset | no unknown control output after reset | passes on the RTL and on R18's final netlist | own reset check on R18's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
The CI run (`.ci/run`, which calls `make ci`) passed in a fresh clone of 0111173 with an empty HOME: 7 steps passed, 0 failed, in 1,835 s at 8 threads (the flow through placement 1,645 s of it), beside a global route, against an aim of 20 minutes. CI on 7ded1b9 passed in 1,948 s.

## Open items

- R18 is the first layout with the RTL changes, the clock-loop guard and the tree-stage trims that is routed in detail (no violations) and run through `signoff`. It has not been through the ECO stage. Global routes of the new RTL had ended with overflow at the centre of the macro row in R15 to R17 and in R18's first try (116 after 50 extra iterations), and R18's second try, with less derating on M2 and M6, came out clean.
- About 2,150 to 2,450 nets cross each vertical line through the centre of the block, against roughly 2,300 horizontal tracks that the global router had there with M2 derated 0.5 (M6 over the macros, M2, M4 and M6 in the band). About 950 of them cross by the plan itself: the four bank buses, the table write data from the configuration to all eight tables, the write data of banks 2 and 3 and the lanes' results (R18). A wider centre channel, taken from the empty strips at the ends of the macro row, made it worse. Derating M2 by 0.3 instead of 0.5 and M6 not at all took a four-iteration trial from 827 to 105 overflow, and with them the global route came out clean after 11 extra iterations (R18, from 43acdc0).
- On the congested routes of R18's first global route the tree's skew grew from 193 ps to 386 ps at SS, and the balance passes took it to 491 ps. On the clean routes of the second it is 168 ps at SS after the balance (R18).
- The floorplan derives the outline from the synthesized cell area at 52%, so the four RTL changes after the freeze moved it from the frozen 441.342 x 110.160 um core to 441.018 x 110.430 um, on which R15 to R18 were built. The outline should be taken as fixed figures, which rebuilds every stage.
- The ECO stage (`ECO=1`) completed twice in R19. Repairs on the route stage's extracted wires did not survive the fresh route of the whole block (setup +15.3 ps before, -170.0 ps after). Repaired on the new global route's parasitics (323d919), its `signoff` run read setup -34.8 ps (28 endpoints), hold -25.0 ps at FF and clock-pin slew 106.5 ps (21 pins), all better than R18, but port register skew 66.3 ps at FF (433 of 571) and 614 slew pins, and its final database broke 36,075 routing rules and 29,215 DRC rules that its own detailed route had met, with 6 wires missing from the GDS. The cause was not found, so the final database is built from the detailed route by default and R18 stays the best routed database.
- Setup after routing: -50.0 ps at SS over 437 endpoints in R18 (-298.4 ps in R13), the worst from the result stage's release number to lane 7's `slot_free`, which is the result hand-off below.
- The result hand-off is a one-cycle path across the block: a lane's `result_valid` goes through the result stage's choice to `result_take` and back to the lanes' result gates (-161.8 ps in R13 at SS, -472.2 ps before repair in R14's trial). Registering it costs a cycle of the latency budget (136 of 140), which changes the plan, so it waits for a review.
- Hold after routing: -92.8 ps at FF in R18 (266 endpoints in `func`, 293 in `shift`, mostly the result stage's scan inputs), since the ECO stage, which repairs hold on the routed wires, was not run. The tree and shift stages repair hold with HB delay cells (R18).
- Clock-pin slew (323.6 ps against 60 ps, 309 pins) and port register skew (72.5 ps at FF against 44.4 ps, 172 of 571 registers), and slew on 549 pins at SS, worst on a scan enable load (R18).
- Stream power is 44.0% of the workload's standard-cell power on R18's netlist against 40%. The clock tree takes 4.4 of the stream run's 7.1 mW, and the tree builder's delay chains alone 1.7 mW in both runs. They pad the early branches up to a register mean of about 655 ps at SS, so the fix is a shallower tree in the clock tree stage (R19).
- `repair_design` after the new clock tree stopped with a segmentation fault three times (cause not found), so the tree stage leaves slew repair to global routing.
- A table read takes 8 `pclk` cycles, exactly the interface's limit, with about 5 core cycles to spare before a ninth. Reading the four words in an overlapped sequence would win a cycle back.
- The interface does not give a minimum width for `rst_n`. With `rst_n` low for one cycle, `s_axis_tready`, `ev_ready` and `res_valid` fall only two cycles after it drops, behind the synchronizer, so the bench's check that they fall at once does not hold for such a short reset and no run applies one.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- Three mutants survive, and none can be caught by a short bench run. Two change no output of the block: `writer_busy` stuck at 1 in the root wake keeps the root clock running, and `|entry_valid_next` in the result stage's busy flag is covered by the lanes' and queue's busy flags; only clock power or a look inside would show them. The third, bit 19 of the writer's row counter, shows after 2^19 rows, which only the offset wrap run reaches (it fails there on the mutant), and that run is too long for the bench's list.
- CI took 1,835 s on 0111173 beside a global route, 1,948 s on 7ded1b9 and 1,484 s on 3390975, against an aim of 20 minutes; the flow through placement takes 1,645 s of the first.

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
