# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 56,000 standard cells.

![Placed layout](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is not signed off.**
The RTL passes its testbench, coverage and mutation checks, and the flow runs through placement.
The back-end stages (scan stitching, clock tree, routing, GDS and views) are written and are being brought up, and no full sign-off run has finished yet.
Every open item is listed in `signoff/pending`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888 ps, WNS >= 0 | placed (ideal clocks) WNS -86 ps, 70 endpoints | R02, flow of cd4349d |
| Hold at FF | >= 0 | placed -10 ps (before the clock tree) | R02 |
| Cells | about 48,000 (estimate) | 56,086 after synthesis, LANES = 8 | R01, 6086050 |
| Outline | 4:1 from 52% utilization | core 439.83 x 109.89 um, 52.0% | R02, cd4349d |
| Signal layers | M1 to M7, M8 and M9 power | set in the flow; not routed yet | |
| SLVT cells | <= 25% | 13.5% after synthesis, 12.6% placed | R01, R02 |
| Static IR drop at workload power | <= 2.4% | not measured | |
| Idle standard-cell power | <= 15% of workload | 1.8% (placed netlist, estimated parasitics) | R04, 1a910db |
| Stream standard-cell power | <= 40% of workload | 22.1% (placed netlist, estimated parasitics) | R04, 1a910db |
| Flops behind clock gates | >= 90% | 99.0% (95.1% below the root gate) | R01 |
| Match interval, 64-byte matches | <= 16.0 cycles | 16.0 | bench `workload`, f3b2ea6 |
| Latency, 64-byte match | <= 140 cycles | 136 | bench `basic`, f3b2ea6 |
| Testbench, coverage, mutants | pass | pass: 12 runs; 28 of 30 and 19 of 20 mutants | signoff `--only` runs, 1ec4c82 |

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
