# Kenilworth-MOR

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports where each match ends, and this block finds where it starts: it keeps the last 16 KB of the byte stream in four SRAM banks, queues the match events of each rule group, and rescans the bytes backward, one nibble a cycle, through the group's reverse automaton in one of eight lanes.
Results leave in the order in which their events were accepted.
It is one flat ASAP7 block at 1.125 GHz with 13 SRAM macros and about 57,500 standard cells after synthesis.

![Placed layout](runs/layout.png)

The plan and the specification are in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`, `design_review.rst`), and the run records are in `runs/`.

## State

**The design is not signed off.**
The RTL is frozen at commit 56bb2b5 (observe points added), and later RTL changes need a reason from a report, a review or a failing test.
The RTL passes its testbench, coverage and mutation checks, and CI runs the flow through placement.
The back end of the frozen RTL ran through scan stitching, the clock tree, global and detailed routing and the routed ECO to a final database and GDS, and one whole `signoff` run was made on it.
Setup and hold are far from closed after routing, because the clock tree's branches came out much further apart on routed wires than the tree stage's estimate showed (R09, R10).
Every open item is listed in `signoff/pending`, and the run records in `runs/` give the figures below.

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
