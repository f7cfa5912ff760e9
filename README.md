# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 58,000 standard cells after synthesis.

![Routed layout of R33](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is signed off:** R33's whole `signoff` run ends in `SIGNOFF PASS`, and our own checks all pass on its final netlist.
R33 is the committed flow of 045e707 run by `make back-end THREADS=10` from an empty build, then `signoff run` (`-j 7 --record`) beside `checks/own_checks.sh` on the checkout of 8c8b059 with an empty pending list, which together do what `make signoff` does.
The commits after 045e707 change only the bench, the generated cases, documents and run records, none of which is an input of the flow.

The RTL is frozen at commit 56bb2b5 (observe points added), and later RTL changes need a reason from a report, a review or a failing test.
Five have followed, each listed with its reason in `doc/plan.rst`, the latest being the core reset notice in the APB crossing, so that an access started while `rst_n` is low, or in flight across a core reset, is never performed after the reset.
The tree stage's leaf repair now also splits leaves of clock gates alone, which closed R32's clock and slew misses.
No ECO or metal-change script of an earlier database is left outside the flow.

## Targets

R33 (045e707's flow, whole `signoff` run and our own checks on its final netlist) is the hand-off; R11 was the first whole run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | +4.0 ps in func | R33 |
| Hold at FF (and every corner) | >= 0 | +4.3 ps; passes in func and shift at SS, TT and FF | R33 |
| Slew | Liberty's limit (320 ps) | 0 pins over at SS, TT and FF, worst 301 ps at SS | R33 |
| Clock-pin slew | 60 ps | 46.9 ps at TT | R33 |
| Port register skew | 44.4 ps | 36.0 ps at SS, 36.3 ps at TT, 38.1 ps at FF (0 of 569 registers over) | R33 |
| Cells | about 48,000 (estimate) | 58,046 after synthesis with LANES = 8, 64,820 routed | R33 |
| Outline | 4:1 from 52% utilization | core 441.342 x 110.160 um, die 445.662 x 114.480 um, fixed at the freeze (52.2% with the current RTL) | floorplan of 56bb2b5; R33 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, no overflow, no router violations, no DRC violations | R33 |
| SLVT cells | <= 25% | 11.5% routed (7,455 of 64,821) | own netlist check on R33's netlist |
| Static IR drop at workload power | <= 2.4% | 1.27% (8.87 mV) on VDD, 1.07% on VSS, with feed points along the M9 straps under each bump | R33 |
| Idle standard-cell power | <= 15% of workload | 4.3% (0.60 of 13.81 mW) | own power check on R33's netlist |
| Stream standard-cell power | <= 40% of workload | 38.1% (5.27 of 13.81 mW) | own power check on R33's netlist |
| Flops behind clock gates | >= 90% | 99.0% (94.5% below a unit gate) | own netlist check on R33's netlist |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` on 045e707 (R33) |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` on 045e707 (R33) |
| Testbench, coverage, mutants | pass | pass: lines 99.7%, branches 96.9%; 93.3% of mutants and 95.0% of control mutants caught | R33 |
| Gate-level simulation | pass | pass on the synthesized and the routed netlist | R33 |
| Scan chains | 8, balanced within 1% | 1,533 to 1,534 flops; the shift check passes on all eight chains of the final netlist | own scan check on R33's netlist |
| Four-state reset | no unknown control output after reset | passes on the RTL and on the final netlist | own reset check on R33's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
CI (`.ci/run`, which calls `make ci`) passed in 807 s on d95ca8c (a clean clone with an empty HOME, 8 threads, nothing else running), against an aim of 20 minutes.

## Open items

- Setup and hold pass in R33 with 4.0 and 4.3 ps to spare. The patches repair the nets they change on the placement estimate, and the routes of those nets came out up to 20 ps slower (R31), so the second functional patch repairs setup to 25 ps.
- The patch stages route every net again: the nets that changed get guides from a new global route, the others get their old guides back. New guides for every net cost up to 90 ps of setup, and an incremental global route of the changed nets either left nets without guides (R29) or crashed in `GlobalRouter::addDirtyNet` (R31).
- The result hand-off is a one-cycle path across the block: a lane's `result_valid` goes through the result stage's choice to `result_take` and back to the lanes' result gates. It missed by 2.8 ps in R21 and is not among the failing paths since. Registering it would cost a cycle of the latency budget (136 of 140), which changes the plan.
- Stream power passes at 38.1% of the workload's standard-cell power (R33), 1.9 points under the limit. With BUFx16f throughout, the tree's buffers were 3.27 of the stream run's 6.06 mW, since the tree above the unit gates runs whenever the root gate is open (R29); the ratio read 40.2% in R31, 39.2% in R32 with smaller tree buffers and 38.1% in R33.
- About 2,150 to 2,450 nets cross each vertical line through the centre of the block, against roughly 2,300 horizontal tracks that the global router has there, some 950 of them by the plan itself (the four bank buses, the table write data to all eight tables, the write data of banks 2 and 3 and the lanes' results). Derating M2 by 0.3 and M6 not at all lets the global route come out clean (R18, R20, R32).
- `repair_design` after the new clock tree stopped with a segmentation fault three times (cause not found), so the tree stage leaves slew repair to global routing.
- A table read takes 8 `pclk` cycles, exactly the interface's limit, with about 5 core cycles to spare before a ninth. Reading the four words in an overlapped sequence would win a cycle back.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- Three mutants survive, and none can be caught by a short bench run. Two change no output of the block: `writer_busy` stuck at 1 in the root wake keeps the root clock running, and `|entry_valid_next` in the result stage's busy flag is covered by the lanes' and queue's busy flags; only clock power or a look inside would show them. The third, bit 19 of the writer's row counter, shows after 2^19 rows, which only the offset wrap run reaches (it fails there on the mutant), and that run is too long for the bench's list.
- Coverage misses two lines and eight branches, among them the sequencer's `default` branch in `mor_config`, which no legal state reaches (R33). The DRC deck runs on 108 of the die's 540 windows in every sign-off run, so the other windows are not checked by it.
- The random bench draws core resets without the 10 `pclk` cycles of `rst_n` high that the interface requires between two of them, about once in 600 resets, so a seed could one day make an illegal pair (R34).
- CI took 1,835 s on 0111173 beside a global route, 1,948 s on 7ded1b9, 1,484 s on 3390975, 1,328 s on 0419e26, 692 s on b69a4ce, 908 s on 1f15192 beside the patch stages, 741 s on 6ed23a3 and 807 s on d95ca8c, against an aim of 20 minutes.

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
| `make back-end` | Scan stitching, clock tree, routing, ECO, the three patch stages (`PATCH=0` leaves them out), the final database, GDS and views |
| `make signoff` | Everything from a clean checkout, then the whole `signoff` run and our own checks |

`build/` holds every result and may be a link to a cache folder.
Each stage is redone when the content of its inputs changes.
