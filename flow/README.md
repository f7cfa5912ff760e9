# Kenilworth-MOR physical flow

Kenilworth-MOR is built as one flat ASAP7 block. Synthesis runs in ORFS with our own
settings (`flow/config.mk`), and the physical stages after it are our own OpenROAD scripts
in `flow/scripts`, each reading the previous stage's database and writing its own under
`build/flow`. The front end ends at detailed placement (`make place`), and `flow/back_end.mk`
carries on from there to the final database, GDS and views (`make back-end`).

## Running

| Target | Builds |
|---|---|
| `make synth` | `build/flow/synth.v` and `build/flow/reports/synth_stat.txt` |
| `make floorplan` | floorplan, power grid, taps and scan flop swap (`build/flow/scan.odb`) |
| `make place` (or `make flow`) | placement, the placed reports, `place.png` and `power_sources.toml` |
| `make check-floorplan` | holds the floorplan and placed databases to the targets below |

`THREADS` (default 8) sets the thread count of every tool run. A stage reruns when the
content of its inputs or its settings change: each stage has a hash stamp in
`build/flow/stamps`, and the stamp is only rewritten when the hashes differ. The RTL list is
`files` of `design.json`, or `rtl/*.sv` while that file does not exist.

| Stage | Script | Output |
|---|---|---|
| synthesis | ORFS `synth.tcl` | `synth.v` |
| floorplan | `floorplan.tcl` | `floorplan.odb` |
| power grid | `pdn.tcl` | `pdn.odb` |
| taps | `taps.tcl` | `taps.odb` |
| scan flop swap | `scan.tcl` | `scan.odb` |
| global placement | `global_place.tcl` | `global_place.odb` |
| repair and detailed placement | `place.tcl` | `place.odb` |
| timing per mode | `report.tcl` | `reports/timing_*` |
| utilization and congestion | `congestion.tcl` | `reports/congestion.txt` |
| bump feed points | `power_sources.tcl` | `power_sources.toml` |
| observe point candidates (`make observe`) | `observe_slack.tcl` | `reports/observe_candidates.txt` |

`make back-end` carries on from `place.odb`:

| Stage | Script | Output |
|---|---|---|
| scan stitching | `stitch.tcl` | `stitch.odb`, `reports/scan_chains.txt` |
| clock tree, leaf repair, branch balance, macro taps, repair | `cts.tcl`, `branch_balance.tcl` | `cts.odb`, `reports/clock_*.rpt` |
| test clock tap and shift-mode hold | `shift_hold.tcl` | `shift_hold.odb` |
| global route, gate and leaf balance on its parasitics, setup repair | `global_route.tcl`, `leaf_balance.tcl` | `global_route.odb` |
| detailed route (guides kept in `route.guide`), fill, supplies of marked cells | `route.tcl`, `routed.tcl` | `route.odb` |
| ECO (skipped with `ECO=0`): clock loop and supply fixes; on the extracted wires, buffers for distant clock leaves and early port registers, and slew repair; a new global route of the whole block, setup and functional hold repair on its parasitics (`ECO_TIMING=0` keeps only the fixes), delay in front of the test clock mux to line the shift mode's APB flops up with the core flops, removal of clock buffers that reach no sink, and a detailed route | `eco.tcl`, `routed.tcl` | `eco.odb`, `eco_global_route.odb` |
| patch in the functional mode (skipped with `PATCH=0`), on the ECO database's extracted wires: a buffer beside the driver of a gate enable that misses setup over a long wire, a later clock for gates whose enable misses setup while their registers come early at FF, delay for port registers that FF finds early, then slew repair with 20% margin, setup repair to 15 ps, hold to 5 ps, setup to 10 ps and hold again; the changed nets get guides from a new global route, the others keep theirs, and every net is routed again in detail | `patch_func.tcl`, `patch.tcl` | `patch_func.odb`, `patch_func_global_route.odb` |
| second functional patch, on the first one's extracted wires: slew repair with 20% margin, setup repair to 25 ps and hold repair to 5 ps that keeps 25 ps of setup slack, routed the same way | `patch_func2.tcl`, `patch.tcl` | `patch_func2.odb`, `patch_func2_global_route.odb` |
| patch in the shift mode, on the second functional patch's extracted wires: slew repair with 20% margin, and hold repair with `test_mode` released on the paths that the functional mode does not time (into scan inputs, between the core and the APB registers, from the inputs), routed the same way | `patch_shift.tcl`, `patch.tcl` | `patch_shift.odb`, `patch_shift_global_route.odb` |
| final database, DEF, netlist, LEF, SPEF | `final.tcl` | `final/` |
| GDS | KLayout's `def2stream.py` | `final/final.gds` |
| Liberty view a corner, one session each | `views.tcl` | `final/kenilworth_mor_*.lib` |
| timing figures per stage and mode | `stage_report.tcl` | `reports/figures/` |

R20 to R23 ran every stage at 12 threads, and R24 and R25 ran the ECO at 6, and runs repeat
exactly only at a fixed count. OpenROAD reads a script as it runs it, so a script edited
during a run can stop that run at its end (R23, R24).
Detailed routing beside existing wires diverged (R13), so the ECO destroys every signal wire
and routes the whole block again. Its first complete run repaired on the route stage's
wires and lost the gains to the new route's detours, so setup and hold are repaired on the
new global route (R19). The stage saves its database before it extracts its own figures,
since extraction drops the router's patches (R19's database broke 36,075 routing rules that
way). The three patch stages then repair on the routed and extracted wires, one mode a
session, since the shift mode's SDC cannot follow the functional one in a session. The
functional patch comes first, because it moves clocks and the shift patch must see them
(R29), and it runs twice, since the routes of the nets that it changes come out longer
than the estimate on which it repaired them (R31). A detailed route beside the kept wires
of the unchanged nets assigned tracks to every net again and stood at 2.7 million
violations after its first pass (first trial of the patch), so each patch takes every
signal wire off and routes the whole block again. The nets that changed get guides from a
new global route, and every other net gets its old guides back, since new guides for every
net cost up to 90 ps of setup (R31). An incremental global route of the changed nets left
90 nets without guides (R29) or crashed (R31), and a net that a patch leaves without
guides or wires stops the stage. The final database comes from the functional and shift
patches by default, from the ECO stage with `PATCH=0`, or straight from the detailed route
with `ECO=0`.

## Synthesis

Synthesis maps at the slow corner (`CORNER = WC`) with LVT first, then RVT and SLVT. The
stock adder map is left out and Yosys's own ABC pass is skipped (`-noabc`), so that ORFS's
delay script maps the whole design. DFFHQx4 is kept out of the flop mapping because it has
no scan twin. The platform sets `DONT_USE_CELLS` after reading our configuration, so the
Makefile passes the list on make's command line. SLVT must stay at or below 25% of the
cells (the placed count is in `reports/congestion.txt`).

## Floorplan

The core is sized from the synthesized cell area so that cells and macros fill 52% of it,
with a 4:1 outline. For the frozen RTL (56bb2b5):

| Quantity | Value |
|---|---|
| standard-cell area after synthesis | 7,725 um2 |
| macro area (12 x 16.72 x 84 plus 16.72 x 42) | 17,556 um2 |
| core area at 52% | 48,618 um2 |
| core | 441.342 x 110.160 um |
| die | 445.662 x 114.480 um (core plus 2.16 um on each side) |
| band of rows above the macros | 110.16 - 84 = 26.2 um |

All 13 macros stand in one row on the south core edge. A macro's pins are on its west edge,
so a pair of macros faces one shared channel (the western one mirrored, MY, the eastern one
R0), and the backs of neighbouring pairs stand 2.16 um apart with a hard placement blockage
between them. From west to east:

| Group | Macros | Pin channel |
|---|---|---|
| APB, crossing and configuration | none (west strip, 15.4 um) | |
| lanes 0 and 1 | `g_lane[0..1]` tables | 27.6 um |
| lanes 2 and 3 | `g_lane[2..3]` tables | 27.6 um |
| banks 0 and 1 | `g_bank[0..1]` | 27.6 um |
| queue | `u_queue` (east face) | centre channel, 15.4 um |
| banks 2 and 3 | `g_bank[2..3]` | 27.6 um |
| lanes 4 to 7 | `g_lane[4..7]` tables, in two pairs | 27.6 um |

The free width is shared out in the proportions 14 : 25 : 14 (strips, channels, centre
channel), so the channels grow with the core. Rows stop 1.08 um short of every macro.

Stream and event ports are on the north edge with `clk` and `rst_n` at its middle. The
results leave from the south edge inside the centre channel, which is the only place where
the south edge is not covered by a macro. APB and test ports are on the west edge. Pins use
M4 (west edge) and M5 (north and south edges).

## Placement

Global placement runs once without the pins, then places the pins by connectivity within
their edges, and runs again timing-driven against the functional SDC. The placement step
then buffers the ports, builds the `scan_en` tree with `repair_design` and runs detailed
placement.

The placer draws each lane's registers towards the bank buses in the middle of the die,
away from the lane's own table. On the RTL of the first full run, lane 7's table stands at
x = 410 um and its registers had a median x of 226 um, and the table loop (read data to the
lane's step registers) failed by up to 178 ps at the slow corner. Fencing each pair of lanes
into its pin channel needs every cell of a lane to carry the lane's name, which flat
synthesis does not give to the cells that ABC creates. A trial that kept the lanes as
modules through synthesis and fenced them (exclusive regions) during global placement did
not converge: the overflow stayed near 0.64 after 1,280 iterations. The flow runs without
fences for now.

## Power grid

| Layer | Shape | Width / pitch (um) |
|---|---|---|
| M1, M2 | follow-pins | 0.018 / 0.54 |
| M5 | vertical straps | 0.12 / 5.4 |
| M6 | horizontal straps | 0.288 / 5.4 |
| M7 | vertical straps | 0.544 / 10.8 |
| M8 | horizontal straps | 1.6 / 21.6 |
| M9 | vertical straps, block pins | 1.6 / 10.8 |
| macro grid | M5 over the M4 supply pins, M6 at 10.8 um, joined to M7 | |

Over the macros only the macro grid's M6 pairs use M6, which leaves about 94% of its tracks
to the bank buses. The M6-M7 and M8-M9 vias are given cut pitches of 0.08 and 0.114 um
because pdngen's default arrays break the kit's cut spacing. Bumps stand on a 50 um grid as
a VDD/VSS checkerboard, and an M9 pair repeats every 10.8 um, so each 16 um bump has straps
of its own supply under it. `power_sources.toml` lists one feed point on each such strap,
for `power.sources` in the sign-off configuration.

## Scan

Every DFFHQN becomes the SDFH of the same drive and Vt, and its SE pin is tied to
`scan_en`. OpenROAD's `swapMaster` refuses a master with more pins, so each flop is rebuilt
and then renamed to the original name. SI stays open until the chains are stitched after
placement. The clock gates and the SRAMs are left as they are.

## Constraints

`constraints/func.sdc` and `constraints/shift.sdc` hold one mode each, in ps and fF. Port
budgets count from the mean clock arrival through `at_mean_arrival`.

| Mode | Clocks | Held | Ports |
|---|---|---|---|
| func | `clk` 888 ps, `pclk` 10 ns | `test_mode` = 0, `scan_en` = 0 | 355 ps in and 400 ps out on stream, event, result and test ports, 5 ns on APB ports against `pclk` |
| shift | `clk` 10 ns (the APB domain through the test clock mux) | `test_mode` = 1 | every port 4 ns |

The APB crossing and both asynchronous resets are bounded by
`set_max_delay -ignore_clock_latency 888` with no hold check, in the functional mode only.
The placement stages time the functional mode. To build the buffer tree of `scan_en`, the
placement step releases its case analysis before `repair_design`.
