# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 57,500 standard cells after synthesis.

![Routed layout of R32](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is not signed off.**
The RTL is frozen at commit 56bb2b5 (observe points added), and later RTL changes need a reason from a report, a review or a failing test.
Four have followed, each listed with its reason in `doc/plan.rst`: a disabled lane reads as idle with an event parked in its slot (the random bench's failing seed), the table strobes, read-back word and idle flags between the configuration and the lanes are registered at both ends, each quarter of a lane's current row has its own copy of the buffer select, and a lane's `slot_free` no longer closes a loop through the queue.
A table read now takes 8 `pclk` cycles, the interface's limit.
The RTL passes its testbench, coverage and mutation checks, and CI passes on b69a4ce.

The hand-off database is R32: the back end of c3858ab (tree with BUFx12 levels and BUFx8 leaves, ECO, two functional patches and a shift patch on the routed database) run from R27's scan-stitched database, on the core fixed at the freeze's 441.342 x 110.160 um.
Its whole `signoff` run passes setup and hold in both modes at every corner (+1.1 ps and +0.5 ps), routing, DRC, LVS, parasitics, the grid, IR drop (1.55%) and the gate-level simulation, and our own checks all pass, stream power included (39.2%).
Two checks stay open, both from one clock leaf: a BUFx8 leaf drives the clock pins of 43 crossbar group gates over 103 fF of wire, so those pins see up to 348 ps of slew (electrical: 22 pins at SS, 18 at TT, 19 at FF) and three port registers behind them lie up to 79.3 ps after the register mean (clocks, against 44.4 ps).
The run also failed `slack` only because its pending row had nothing left to hold; the row is gone.
R31 ran the same patch flow on R27's tree (BUFx16f throughout): clocks and hold passed there, but setup missed by 26.3 ps and stream power read 40.2%.
R32's stages up to the shift patch ran in a scratch copy of the checkout with the committed scripts and were adopted into the build with stamps that `make` wrote, and the committed flow has not yet been run whole from a clean checkout with `make signoff`.
Every open item is listed in `signoff/pending`.

## Targets

R32 is the hand-off and the latest whole `signoff` run (c3858ab's back end); R11 was the first. Our own checks ran on R32's final netlist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | +1.1 ps in func | R32 |
| Hold at FF (and every corner) | >= 0 | +0.5 ps; passes in func and shift at SS, TT and FF | R32 |
| Slew | Liberty's limit (320 ps) | 22 pins over at SS, worst 348 ps (crossbar group gate clock pins); 18 at TT, 19 at FF | R32 |
| Clock-pin slew | 60 ps | 48.1 ps at TT | R32 |
| Port register skew | 44.4 ps | 79.3 ps at SS (3 of 570 registers over), 71.3 ps at TT (2), 72.5 ps at FF (2) | R32 |
| Cells | about 48,000 (estimate) | 57,634 after synthesis with LANES = 8, 65,338 routed | R32 |
| Outline | 4:1 from 52% utilization | core 441.342 x 110.160 um, die 445.662 x 114.480 um, fixed at the freeze (52.1% with the current RTL) | floorplan of 56bb2b5; R32 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, no overflow, no router violations, no DRC violations | R32 |
| SLVT cells | <= 25% | 11.9% routed (7,799 of 65,338) | own netlist check on R32's netlist |
| Static IR drop at workload power | <= 2.4% | 1.55% (10.8 mV), with feed points along the M9 straps under each bump | R32 |
| Idle standard-cell power | <= 15% of workload | 4.4% (0.63 of 14.21 mW) | own power check on R32's netlist |
| Stream standard-cell power | <= 40% of workload | 39.2% (5.57 of 14.21 mW); R31 on R27's tree: 40.2% | own power check on R32's netlist; R31's |
| Flops behind clock gates | >= 90% | 99.0% (94.5% below a unit gate) | own netlist check on R32's netlist |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` on 902c953 (R32) |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` on 902c953 (R32) |
| Testbench, coverage, mutants | pass | pass: lines 99.7%, branches 97.0%; 93.3% of mutants and 95.0% of control mutants caught | R32 |
| Gate-level simulation | pass | pass on the synthesized and the routed netlist | R32 |
| Scan chains | 8, balanced within 1% | 1,532 to 1,533 flops; the shift check passes on all eight chains of the final netlist | own scan check on R32's netlist |
| Four-state reset | no unknown control output after reset | passes on the RTL and on the final netlist | own reset check on R32's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
CI (`.ci/run`, which calls `make ci`) passed in 692 s on b69a4ce (a clean clone, 8 threads, nothing else running beside it for most of the run), against an aim of 20 minutes.

## Open items

- One clock leaf: `clkbuf_leaf_48_clk_root`, a BUFx8, drives the clock pins of 43 crossbar group gates over 103 fF of wire (R32). The pins see up to 348 ps at SS, which is the whole of the slew miss, and the gates then take about 155 ps instead of 60, so the 688 registers behind them lie 3 to 86 ps after the mean at SS and three port registers among them leave the window. A BUFx16f in its place still gave 316 ps, and a buffer at each late gate only moved the slow edge onto the buffer (trials on R32's ECO database). The leaf must be split into clusters; the ECO's leaf split handles only register clock pins today.
- Setup and hold pass in R32 with 1.1 and 0.5 ps to spare. The patches repair the nets they change on the placement estimate, and the routes of those nets came out up to 20 ps slower (R31), so the second functional patch repairs setup to 25 ps.
- The patch stages route every net again: the nets that changed get guides from a new global route, the others get their old guides back. New guides for every net cost up to 90 ps of setup, and an incremental global route of the changed nets either left nets without guides (R29) or crashed in `GlobalRouter::addDirtyNet` (R31).
- The result hand-off is a one-cycle path across the block: a lane's `result_valid` goes through the result stage's choice to `result_take` and back to the lanes' result gates. It missed by 2.8 ps in R21 and is not among the failing paths since. Registering it would cost a cycle of the latency budget (136 of 140), which changes the plan.
- Stream power passes at 39.2% of the workload's standard-cell power (R32). With BUFx16f throughout, the tree's buffers were 3.27 of the stream run's 6.06 mW, since the tree above the unit gates runs whenever the root gate is open (R29); about 0.74 mW of that was the builder's BUFx16f delay links, and `-delay_buffer_derate 0` did not change them.
- About 2,150 to 2,450 nets cross each vertical line through the centre of the block, against roughly 2,300 horizontal tracks that the global router has there, some 950 of them by the plan itself (the four bank buses, the table write data to all eight tables, the write data of banks 2 and 3 and the lanes' results). Derating M2 by 0.3 and M6 not at all lets the global route come out clean (R18, R20, R32).
- `repair_design` after the new clock tree stopped with a segmentation fault three times (cause not found), so the tree stage leaves slew repair to global routing.
- A table read takes 8 `pclk` cycles, exactly the interface's limit, with about 5 core cycles to spare before a ninth. Reading the four words in an overlapped sequence would win a cycle back.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- Three mutants survive, and none can be caught by a short bench run. Two change no output of the block: `writer_busy` stuck at 1 in the root wake keeps the root clock running, and `|entry_valid_next` in the result stage's busy flag is covered by the lanes' and queue's busy flags; only clock power or a look inside would show them. The third, bit 19 of the writer's row counter, shows after 2^19 rows, which only the offset wrap run reaches (it fails there on the mutant), and that run is too long for the bench's list.
- CI took 1,835 s on 0111173 beside a global route, 1,948 s on 7ded1b9, 1,484 s on 3390975, 1,328 s on 0419e26 and 692 s on b69a4ce, against an aim of 20 minutes.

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
