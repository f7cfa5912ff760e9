R18 Hold repair with delay cells, and a global route with congestion allowed
===========================================================================

R17 showed that the two hold repairs after the clock tree put 3,662 buffers into a centre that was already short of horizontal tracks.
R18 repairs hold with the kit's delay cells (a6571f3), measures how many nets cross the centre, and takes the build through the global route with the congestion that is left (065f69e).
The placement is R17's (733aa6c's floorplan and pins), rebuilt by the same stages, at 8 threads.

Hold repair
-----------

The 5% early and late derates take about 10% of the clock delay that the two ends of a hold path do not share.
On R17's tree the writer's skid register ``entry1_data[5]`` is clocked through 14 delay buffers above its own gate, and the writer's ``write_data[5]`` through the root gate, 6 delay buffers and the row gate.
The two branches part right below ``clkbuf_1_1_0_clk``, so 263 ps of the launch clock and 322 ps of the capture clock at FF are not shared, and the path pays about 30 ps of hold even though both branches are within 20 ps of the register mean.

With all 3,662 hold buffers of R17's shift-mode database taken out and their loads joined back to their input nets, 1,060 endpoints missed hold at FF in ``func`` (530 of them by more than 20 ps) and 1,160 in ``shift``.
The largest groups in ``func`` were the writer's data registers (431), the result stage's scan inputs (142), lane registers (131 on ``D``, 85 on ``SI``) and the queue (108).
Three repairs of that database in ``func`` alone:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Cells inserted
     - Worst hold left (ps)
   * - BUFx2, 10 ps margin (as in R17)
     - 2,799
     - -85.1
   * - HB delay cells allowed, 10 ps margin
     - 1,928 (all HB4xp67)
     - -48.4
   * - HB delay cells allowed, 4 ps margin
     - 1,268
     - -48.4

HB4xp67 gives about 40 ps at FF for the area of a BUFx2, which gives 19 ps, and the resizer picks the buffer with the most delay per area.
The xp67 cells are weak drivers and stay out of every other repair, so the tree stage, the shift-mode stage and the ECO release them only for their hold repair, with a 5 ps margin on top of the SDC's 8 ps uncertainty (a6571f3).

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (4fdf78f)
     - R18 (a6571f3)
   * - Hold cells, tree stage and shift-mode stage
     - 2,711 and 951 (BUFx2)
     - 1,313 and 171 (all but two HB4xp67)
   * - Setup WNS / TNS, func SS, tree stage
     - -0.3 ps / -0.3 ps (1)
     - +0.2 ps / 0
   * - Hold WNS / TNS, func FF, tree stage
     - -46.7 ps (212)
     - -13.4 ps / -19.2 ps (5)
   * - Hold WNS, shift FF, after the shift-mode stage
     - +6.6 ps
     - +5.0 ps
   * - Cells, area after the shift-mode stage
     - 64,411, 9,947 um2 (tree stage)
     - 63,184, 9,901 um2
   * - Four-iteration trial route of the shift-mode database (M4, M6, total)
     - 449, 1,083, 1,632
     - 181, 590, 827

Nets across the centre
----------------------

In the trial the overflow sits over bank 1 and the queue (x = 190 to 210 um, 460 of 799 in the marked gcells) and over bank 2 (x = 240 to 260 um, 195), at every height from the south edge to the band.
Over a macro M1 to M4 are blocked, so a net that crosses it must use M6 there, or M2, M4 and M6 in the north band above the macros.
Counted from the layer pitches, that is about 2,800 horizontal tracks across any vertical line through the centre, and about 2,300 after the stage's derating (M2 0.5, M4 0.15, M6 0.05).
The number of nets whose pins lie on both sides of such a line:

.. list-table::
   :header-rows: 1

   * - Database
     - x = 150
     - x = 185
     - x = 200
     - x = 215
     - x = 230
     - x = 250
   * - R17 stitched
     - 1,007
     - 1,924
     - 2,021
     - 2,142
     - 2,259
     - 1,696
   * - R18 after the shift-mode stage
     - 1,084
     - 2,089
     - 2,145
     - 2,277
     - 2,454
     - 1,879

Following each net at x = 215 um back through buffers to its source register and forward to its loads, the largest groups are the four bank buses from the crossbar's output registers to the lanes' row buffer selects (571), logic of the central units that straddles the line (310), bus selects to row buffers (131), the writer's data to banks 2 and 3 (129), the table write data from the configuration to all eight tables (127) and the lanes' results to the result stage (125).
The first of these groups and the last three are part of the plan, about 950 nets that must cross the centre wherever the cells stand.

The cells crowd the middle of the block: the strips at the two ends of the macro row hold 7% (west) and 0% (east) of their rows' area in cells, and the band west of x = 100 um and east of x = 340 um under 0.5%, against 55% to 68% between x = 160 and 260 um.
A wider centre channel was tried beside the main run, with the two end strips' width given to it, so that it grew from 15.4 to 42.1 um (x = 212.25 to 254.38 um).
The result stage then stood mostly in the centre channel (1,196 of its named cells against 397), but the trial route read 1,044 (M4 248, M6 731), with the overflow over bank 1 (x = 170 to 190 um) and bank 2 (x = 250 to 270 um), and 2,600 nets crossed x = 215 um.
The floorplan was left as it was.

Global route
------------

The global route stage ran all 50 extra iterations from 20:02 to 21:19 and stopped::

   M2              576455        179187           31.08%             1 /  0 / 9
   M4              993891        290850           29.26%             3 /  0 / 69
   M5             1185140        232261           19.60%             1 /  1 / 9
   M6             1132172        376783           33.28%             1 /  0 / 23
   M7              960742         42993            4.47%             1 /  1 / 6
   Total          5805107       1425528           24.56%             7 /  2 / 116
   [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

R17 had ended at 563 with the same settings.
R15 to R18 are four attempts at a global route without overflow, each on a separate cause (pin placement, pin order, the M6 derating and the hold cells), and the cut count above leaves little room for a fifth without a change of plan.
The stage therefore allows congestion on every call (065f69e), and the detailed router takes the 116 that are left, so that the new RTL gets its first full sign-off run with every miss known.

With congestion allowed the first global route ended as before (116 overflow, 01:22:13 of routing), and the stage went on to balance the tree on the routes' parasitics and to repair.
The routes' detours took the tree's skew from 193.1 ps on placement estimates to 385.6 ps at SS, and the gate and leaf balance passes then made it worse instead of better:

.. list-table::
   :header-rows: 1

   * - Point in the global route stage
     - Register clock at SS, min / mean / max (ps)
     - Skew SS / FF (ps)
     - Setup WNS, func SS (ps)
     - Hold WNS, func FF (ps)
   * - Tree stage, placement estimates
     - 585.4 / 625.5 / 778.6
     - 193.1 / 130.2
     - +0.2
     - -13.4
   * - First global route, before any change
     - 640.9 / 747.6 / 1,026.5
     - 385.6 / 358.7
     - -339.5 (655 endpoints)
     - -187.8 (2,697)
   * - After one gate and two leaf balance passes
     - 671.3 / 779.1 / 1,162.2
     - 490.9 / 551.6
     - -328.0 (684)
     - -420.1 (1,722)

The balance passes judge each gate and leaf against the register mean on the global routes' parasitics, and on congested routes a moved net can take a detour of its own, which the next estimate shows only after the move.
Which branches grew late has not yet been traced.

Layer derating
--------------

Since the centre's horizontal capacity is the limit, the derating of the horizontal layers was looked at again.
The stage kept half of M2 back for pin access, twice the platform's own 0.25, and in the band M2 is the lowest horizontal layer, under every cell.
The same four-iteration trial of the tree stage's database:

.. list-table::
   :header-rows: 1

   * - Derating of M2, M6 (M3 0.35, M4 and M7 0.15)
     - M2 overflow
     - M4 overflow
     - M6 overflow
     - Total overflow
   * - 0.5, 0.05
     - 49
     - 181
     - 590
     - 827
   * - 0.3, 0
     - 0
     - 29
     - 70
     - 105

The stage and the ECO's global route now derate M2 by 0.3 and M6 not at all (43acdc0), and the global route stage was stopped in its setup repair and started again with them at 00:14.
The first global route then came out clean after 11 extra iterations, in 7 minutes::

   M2              805453        225221           27.96%             0 /  0 /  0
   M4              993891        229613           23.10%             0 /  0 /  0
   M6             1283396        394862           30.77%             0 /  0 /  0
   Total          6185329       1378628           22.29%             0 /  0 /  0

On those routes, before any balance or repair, the register clock at SS ran from 627.3 to 825.9 ps (skew 198.6 ps, 188.3 ps at FF), and the stage read setup -207.0 ps (876 endpoints) and hold -67.8 ps (508) in ``func``.
The skew of 386 ps and more seen before came from the congested routes' detours.

The stage's balance and repair passes then kept the routes free of overflow (no congestion warning on any incremental route) and ended at 00:37:

.. list-table::
   :header-rows: 1

   * - Point in the global route stage (43acdc0)
     - Skew SS / FF (ps)
     - Setup WNS / TNS, func SS
     - Hold WNS / TNS, func FF
     - Cells, area
   * - First global route
     - 198.6 / 188.3
     - -207.0 ps / -31,120.3 ps (876)
     - -67.8 ps / -6,229.5 ps (508)
     - 63,184, 9,901 um2
   * - After one gate and two leaf balance passes
     - 168.3 / 176.5
     - -200.9 ps / -23,355.1 ps (716)
     - -93.5 ps / -1,581.8 ps (206)
     - 63,261, 9,906 um2
   * - After design repair and the first setup repair
     - 
     - -18.5 ps / -56.2 ps (10)
     - -93.5 ps / -1,668.4 ps (219)
     - 63,516, 9,950 um2
   * - After the second setup repair
     - 
     - +0.1 ps / 0
     - -93.5 ps / -1,668.4 ps (219)
     - 63,516, 9,950 um2

Hold is left to the ECO on the routed wires, as before.
The detailed route started from this database at 00:41, at 14 threads.

Detailed route
--------------

The detailed route of that database converged in 51 minutes at 14 threads (3,074.6 s), with no violations left::

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 30374.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 302.
   [INFO DRT-0195] Start 6th guides tiles iteration.   Number of violations = 26.
   [INFO DRT-0195] Start 7th stubborn tiles iteration. Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 793788 um.

Signals run on M2 to M7 only (M6 carries 224.0 of the 793.8 mm, the most of any layer), the antenna check found nothing, and the route stage placed the fillers.
This is the first build of the RTL of 902c953 that is routed in detail.

Final database and sign-off
---------------------------

The final database, GDS and layout picture were built from the routed database without the ECO stage (``ECO=0``), and the whole ``signoff`` run was started on them at 01:48 with ``-j 8``.
Its results, with R13's (the last whole run) beside them:

.. list-table::
   :header-rows: 1

   * - Check
     - R13 (02dc34a, ECO=0)
     - R18 (43acdc0, ECO=0)
   * - setup, func SS
     - -298.4 ps (1,122 endpoints)
     - -50.0 ps (437), from the result stage's release number to lane 7's ``slot_free``
   * - hold, FF
     - -72.2 ps func (956), -72.2 ps shift (994)
     - -92.8 ps func (266), -92.8 ps shift (293), on the result stage's scan inputs
   * - slew, SS
     - 526 pins over 320 ps, worst 613 ps
     - 549 pins over, worst 549 ps (a scan enable load)
   * - clock-pin slew, TT
     - 505 of 12,115 pins over 60 ps, worst 274 ps
     - 309 of 12,248 pins over, worst 323.6 ps
   * - port register skew
     - 51.3 ps SS, 45.7 ps TT, 64.3 ps FF
     - within 44.4 ps at SS, 56.4 ps TT, 72.5 ps FF (1 and 172 of 571 registers over)
   * - structure, crossings, constrained, equiv, rtl
     - fail (clock loop)
     - pass
   * - gatesim, power, ir
     - not run (the bench did not build)
     - pass
   * - lvs, grid, placement, routing, parasitics, macros, corners, sdc, exceptions
     - pass
     - pass

The project's own checks on R18's final netlist: floorplan check, four-state reset, netlist (63,517 cells, 10.64% SLVT, 99.03% of flops gated) and the scan shift through all eight chains pass.
The power ratio check (about 83 minutes) was not run on it.

The run ended at 02:26 after 2,040 s of DRC::

   SIGNOFF FAIL kenilworth_mor (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, constrained; open: slack, clocks, electrical

Each of the eight failed checks failed only on its pending row from R13 (``nothing fails under the pending row ...: remove the row``), so those rows are removed, and the pending list now holds slack, clocks and electrical with R18's figures.
IR drop at workload power read 1.49% (10.4 mV) against 2.4%, DRC found no violations, and the coverage and mutant figures (lines 99.7%, branches 97.0%, 93.3% of mutants caught) match the RTL's.
The figures were recorded in ``runs/signoff.csv``.
The ECO stage, which repairs hold on the routed wires, and a sign-off run with the new pending list have not been run.
