# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 57,500 standard cells after synthesis.

![Placed layout](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is not signed off.**
The RTL passes its testbench, coverage and mutation checks, and CI runs the flow through placement.
At commit 1ea53ac the back end ran through scan stitching, the clock tree and global routing. Hold repair after global routing did not converge, so that run was stopped before detailed routing, and there is no routed database, GDS or whole sign-off run yet.
Every open item is listed in `signoff/pending`, and the run records in `runs/` give the figures below.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | -35.8 ps placed with ideal clocks (23 endpoints); -15.7 ps after the clock tree; -21.4 ps after global route and repair | R05, R06 at 1ea53ac |
| Hold at FF | >= 0 | +8.6 ps func and +10.0 ps shift after the clock tree; -70.2 ps after global route, repair not converging | R06 at 1ea53ac |
| Cells | about 48,000 (estimate) | 57,540 after synthesis with LANES = 8 | R05 at 1ea53ac |
| Outline | 4:1 from 52% utilization | core 441.67 x 110.16 um, 52.0% with macros | R05 at 1ea53ac |
| Signal layers | M1 to M7, M8 and M9 power | global route on M2 to M7 with no overflow | R06 at 1ea53ac |
| SLVT cells | <= 25% | 17.0% after synthesis, 10.2% placed | R05 at 1ea53ac |
| Static IR drop at workload power | <= 2.4% | not measured | |
| Idle standard-cell power | <= 15% of workload | 1.8% (placed netlist, estimated parasitics) | power check of 1a910db on the placement of 6086050 |
| Stream standard-cell power | <= 40% of workload | 22.1% (placed netlist, estimated parasitics) | power check of 1a910db on the placement of 6086050 |
| Flops behind clock gates | >= 90% | 99.0% (95.1% below the root gate) | netlist check at 1ea53ac |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload` at 1ea53ac |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic` at 1ea53ac |
| Testbench, coverage, mutants | pass | pass: 12 runs, 28 of 30 and 19 of 20 mutants caught | `signoff --only` at 1ea53ac |
| Scan chains | 8, balanced within 1% | 1,514 to 1,515 flops, shift check passes | scan check at 1ea53ac |

The power figures rest on the fakeram Liberty, which is a typical view only, and on parasitics estimated from placement, so they are estimates.
The CI run (`make ci`) took about 30 minutes on 4 threads beside other work, against an aim of 20.

## Open items

- Detailed routing, the GDS, the hand-off views and a whole `signoff` run (`make signoff`) have not finished at this commit.
- After global routing, setup repair left -21.4 ps and hold repair stalled at -70.2 ps (R06). The tree's spread over gated branches (157 ps at SS, 92 ps at FF) is the main cause.
- Register skew after the tree is 157 ps at SS, far above the 30 ps that sign-off allows between registers on port paths.
- The observe points for logic that feeds only SRAM inputs are not in the RTL yet, so the RTL is not frozen.
- Lane logic is not fenced, because the global placer did not converge with lane regions (R03).
- The power ratios and macro enable rates come from the placed netlist, not the routed one.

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
