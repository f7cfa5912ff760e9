# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 57,500 standard cells after synthesis.

![Routed layout of R26](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is not signed off.**
The RTL is frozen at commit 56bb2b5 (observe points added), and later RTL changes need a reason from a report, a review or a failing test.
Four have followed, each listed with its reason in `doc/plan.rst`: a disabled lane reads as idle with an event parked in its slot (the random bench's failing seed), the table strobes, read-back word and idle flags between the configuration and the lanes are registered at both ends, each quarter of a lane's current row has its own copy of the buffer select, and a lane's `slot_free` no longer closes a loop through the queue.
A table read now takes 8 `pclk` cycles, the interface's limit.
The RTL passes its testbench, coverage and mutation checks, and CI passes on 0419e26.

The hand-off database is R26: R23's ECO database (RTL of 902c953, clock tree, routes and ECO built by e207a21) through the final stage of 227221e, on the core fixed at the freeze's 441.342 x 110.160 um.
Its whole `signoff` run leaves three checks open: slack (setup -2.1 ps at SS on 2 endpoints, hold -21.3 ps at FF in `func` and -39.4 ps in `shift`), clocks (the queue's head registers 98 ps after the register mean at SS, against 44.4 ps) and electrical (slew on 120 pins at SS). Routing, DRC, LVS, the grid, IR drop (1.67%), clock-pin slew and the gate-level simulation pass.
Stream power is 40.8% of the workload's standard-cell power on R26's netlist against 40%, and 40.3% and 40.4% on R23's and R25's, which have the dead clock buffers taken out; idle power is 4.2% to 4.8%.
R27 ran the committed back end from the clock tree (8 threads): up to the detailed route it reproduced R23 to the digit, and its ECO, which now delays early port registers once the tree is complete, left every port register within 41 ps of the mean at SS (R26: 98 ps) but 7 of them up to 51 ps early at FF, and setup at -33.8 ps on its own extraction.
Two patch stages now follow the ECO, one mode a session, each repairing on the extracted wires of the routed database and routing every net again along the guides that the unchanged nets keep.
R29 ran them on R27's ECO database; its whole `signoff` run passed port registers and clock pins at every corner and functional hold, but found setup at -23.3 ps, shift hold at -51.5 ps, and 90 nets that the functional patch created left without wires (routing, LVS and parasitics fail), so R29 is not the hand-off.
The patch stage now stops on a net without a wire, and `PATCH` is 0 by default, so that `make` hands the ECO database to the final stage as before.
R23's final stage, R24 to R26, R28 and R29's patches were run by hand or in a scratch copy of the checkout with the committed scripts, and the committed flow has not yet been run whole from a clean checkout with `make signoff`.
Every open item is listed in `signoff/pending`.

## Targets

R26 is the hand-off and the latest whole `signoff` run on it (its database is R23's ECO database through the final stage of 227221e); R11 was the first.
R25's and R23's netlists, unlike R26's, have the dead clock buffers taken out, so their power figures are given too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | -2.1 ps in func (2 endpoints, `ev_valid` to the queue's head gate) | R26 |
| Hold at FF | >= 0 | -21.3 ps func (24 endpoints, `scan_in[2]` to a dispatcher scan input), -39.4 ps shift (36, a bank observe flop to a crossbar scan input) | R26 |
| Slew | Liberty's limit (320 ps) | 120 pins over at SS, worst 402 ps; 1 at TT, 9 at FF | R26 |
| Clock-pin slew | 60 ps | 50.9 ps at TT, no pin over | R26 |
| Port register skew | 44.4 ps | 98.1 ps at SS (297 of 570 registers over), 48.0 ps at TT (4), within at FF | R26 |
| Cells | about 48,000 (estimate) | 57,634 after synthesis with LANES = 8, 64,132 placed | R26 |
| Outline | 4:1 from 52% utilization | core 441.342 x 110.160 um, die 445.662 x 114.480 um, fixed at the freeze (52.1% with the current RTL) | floorplan of 56bb2b5; R26 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, no overflow, no router violations, no DRC violations | R26 |
| SLVT cells | <= 25% | 12.0% routed (7,680 of 64,132) | own netlist check on R26's netlist |
| Static IR drop at workload power | <= 2.4% | 1.67% (11.7 mV, VSS), with feed points along the M9 straps under each bump | R26 |
| Idle standard-cell power | <= 15% of workload | 4.8% (0.73 of 15.25 mW); R25: 4.2% | own power check on R26's netlist; R25's |
| Stream standard-cell power | <= 40% of workload | 40.8% (6.23 of 15.25 mW); R25: 40.4%, R23: 40.3% | own power check on R26's netlist; R25's, R23's |
| Flops behind clock gates | >= 90% | 99.0% (94.5% below a unit gate) | own netlist check on R26's netlist |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` on 902c953 (R26) |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` on 902c953 (R26) |
| Testbench, coverage, mutants | pass | pass: lines 99.7%, branches 97.0%; 93.3% of mutants and 95.0% of control mutants caught | R26 |
| Gate-level simulation | pass | pass on the synthesized and the routed netlist | R26 |
| Scan chains | 8, balanced within 1% | 1,532 to 1,533 flops; the shift check passes on all eight chains of the final netlist | own scan check on R26's netlist |
| Four-state reset | no unknown control output after reset | passes on the RTL and on the final netlist | own reset check on R26's netlist |

The power figures rest on the fakeram Liberty, which is a typical view only, so they are estimates.
CI (`.ci/run`, which calls `make ci`) passed in 1,328 s on 0419e26, against an aim of 20 minutes.

## Open items

- The port registers on `clk` miss their window at SS in R26 (98 ps after the register mean, 297 of 570 over 44.4 ps). R23's ECO had delayed them on the route stage's wires, and the leaf splits and fresh route after that took the register mean about 20 ps earlier. The ECO now delays them on its fresh route once the tree is complete (R27: all within 41 ps at SS, 7 up to 51 ps early at FF), and the functional patch delays those that FF still finds early (R29: every port register within 44.4 ps at every corner).
- Setup is -2.1 ps at SS on 2 endpoints in R26 and -23.3 ps in R29, both `ev_valid` to the queue's head gate enable, which setup repair has not shortened. The detailed route after the ECO's repairs cost 6.0 to 32.9 ps of setup (R23 to R27). The patch's detailed route along the kept guides moved setup by a few ps (R28), so the patch is the place to close it; a later clock for that gate is held back by the rule that its registers stay within 13 ps of the mean at SS (21.5 ps in R29).
- The patch stages' open nets: in R29 the functional patch's first 90 new nets (port delay buffers and rebuffers) got no guides from the incremental global route although each was marked, and the detailed route left them unrouted without a violation. A second route of only those nets stopped with DRT-1231 on a scan enable pin (R29's trial). Until that is mended, `PATCH` is 0 by default and the patch stage stops on such nets.
- Shift-mode hold in R29: the functional patch delayed the configuration's response gate after the shift patch had run, and the shift patch had left the configuration-to-APB paths to the functional mode, where they cross to `pclk` and have no hold check (-51.5 ps at SS over 34). The shift patch must keep paths into the APB registers, and clock changes must come before it.
- Tree buffers: the tree builder takes BUFx16f for every level and leaf (2,063 of them on `clk` in R27). At the tree stage, BUFx12 levels and BUFx8 leaves took 18.5% off the clock group's power at full clock activity and 184 um2 of area, for 34 ps more latency at SS (R30); this needs a whole back end to take into the flow.
- The result hand-off is a one-cycle path across the block: a lane's `result_valid` goes through the result stage's choice to `result_take` and back to the lanes' result gates. It missed by 2.8 ps in R21 and is not among the failing paths of R26. Registering it would cost a cycle of the latency budget (136 of 140), which changes the plan.
- Hold after routing in R26: -21.3 ps at FF in `func` (24 endpoints, from `scan_in[2]` and other inputs to scan inputs) and -39.4 ps in `shift` (36, scan paths from the bank observe flops into the crossbar, and `rst_n` to the core reset synchronizer at SS). The patch stages repair hold on the routed wires in each mode: R29 passes functional hold at every corner, and R28 left 4 shift misses from observe flops, whose gates pass no clock edge in OpenSTA while `test_mode` holds their enables at 1; the shift patch now releases `test_mode` for its repair.
- Slew on 120 pins at SS, 1 at TT and 9 at FF (R26); R29's patches, with 10% margin, left 36, 9 and 9.
- Stream power is 40.8% of the workload's standard-cell power against 40% on R26's netlist, and 40.3% to 40.4% with the dead clock buffers taken out (R23, R25). Taking out the clock buffers that reach no sink saved about 0.19 mW in the stream run and 0.17 mW in the workload against R21. The tree above the unit gates still runs whenever the root gate is open, and about 0.74 mW of it (typical corner, every clock net switching) is BUFx16f delay links that the tree builder inserts for its latency balance; `-delay_buffer_derate 0` did not change them, and `-no_insertion_delay` builds one mixed tree in which the registers without a gate end 150 to 380 ps early (trials at the tree stage, not kept).
- About 2,150 to 2,450 nets cross each vertical line through the centre of the block, against roughly 2,300 horizontal tracks that the global router has there, some 950 of them by the plan itself (the four bank buses, the table write data to all eight tables, the write data of banks 2 and 3 and the lanes' results). Derating M2 by 0.3 and M6 not at all lets the global route come out clean (R18, R20).
- `repair_design` after the new clock tree stopped with a segmentation fault three times (cause not found), so the tree stage leaves slew repair to global routing.
- A table read takes 8 `pclk` cycles, exactly the interface's limit, with about 5 core cycles to spare before a ninth. Reading the four words in an overlapped sequence would win a cycle back.
- The interface does not give a minimum width for `rst_n`. With `rst_n` low for one cycle, `s_axis_tready`, `ev_ready` and `res_valid` fall only two cycles after it drops, behind the synchronizer, so the bench's check that they fall at once does not hold for such a short reset and no run applies one.
- Lane tables 2, 4 and 5 are clocked 0 to 14 ps behind the register mean instead of 60 ps ahead (R09), which costs hold buffers on their write data.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- Three mutants survive, and none can be caught by a short bench run. Two change no output of the block: `writer_busy` stuck at 1 in the root wake keeps the root clock running, and `|entry_valid_next` in the result stage's busy flag is covered by the lanes' and queue's busy flags; only clock power or a look inside would show them. The third, bit 19 of the writer's row counter, shows after 2^19 rows, which only the offset wrap run reaches (it fails there on the mutant), and that run is too long for the bench's list.
- CI took 1,835 s on 0111173 beside a global route, 1,948 s on 7ded1b9, 1,484 s on 3390975 and 1,328 s on 0419e26, against an aim of 20 minutes.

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
| `make back-end` | Scan stitching, clock tree, routing, ECO, the final database, GDS and views (`PATCH=1` adds the two patch stages) |
| `make signoff` | Everything from a clean checkout, then the whole `signoff` run and our own checks |

`build/` holds every result and may be a link to a cache folder.
Each stage is redone when the content of its inputs changes.
