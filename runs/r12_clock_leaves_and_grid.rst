R12 Clock leaves, balance on global routes, filled top metals
============================================================

R11 left four items open (slack, clocks, electrical, ir) and two own checks failing.
This run went back to the power grid, rebuilt placement (identical to R11's, since global placement does not see M8 and M9), and took the frozen RTL through a new clock tree and routing with the fixes below.
Stages up to the shift-mode hold ran at 8 threads, the rest at 14.

What R11's database showed
--------------------------

The route stage's own figure was wrong, not the sign-off's.
With two corners defined, ``extract_parasitics`` left parasitics on neither corner, so the in-session timing saw pin capacitance only (``4.6 ... ^ clk (in)`` and 2.3 fF on every net of the tree).
Written as SPEF and read back for each corner, the same database read what sign-off read::

   IN-SESSION: worst slack max 8.7   worst slack min -137.0
   READ BACK:  worst slack max -255.8 worst slack min -174.4

The ECO stage and the route figures now go through the SPEF for each corner.

The clock slew, pulse width and worst hold items came from long leaf nets.
936 register clock pins had more than 80 ps of slew at SS, on 109 leaf nets, and 97 clock nets spanned more than 70 um.
The tree builder stops splitting a small gated net once a region holds at most 15 sinks, whatever its size (lane 1's slot gate: 49 sinks from x = 121 to 277 um, leaves of 16 sinks over 170 um), and buffers that it drops on a macro are legalized to the macro's west edge at x = 187 um, 40 um from their registers.
The tree stage now cuts every leaf that spreads over 30 um into clusters with a buffer each and moves a leaf buffer back to its registers' centre (539 leaves, 96 moved, 13 split into 26).

The skew still grows from the tree stage's estimate to global routing, from 106 ps to 210 ps at SS in a trial of the new tree.
On global-route parasitics whole branches were off the mean by -64 to +106 ps, and some leaves by 100 ps within a branch.
The global route stage therefore balances the gates and then each leaf buffer's registers again on its own parasitics.
On the trial this took the skew from 210 to 152 ps and hold from -117 to -80 ps (TNS from -28,039 to -7,236 ps).

The IR drop was spreading around the feed points.
Sign-off's ``--only ir`` on R11's database with points every 2 um along the M9 straps under each 16 um bump, in place of one point a strap, read 2.71% on VDD and 2.86% on VSS instead of 5.74% and 4.51%.
M8 and M9 carry no signals, so both are now filled with supply pairs every 5.4 um (M8 was 21.6 um, M9 10.8 um).

The power check's netlist simulation failed at cycle 27 because of a race of the zero-delay clock tree in Verilator.
With flop, latch and SRAM outputs 10 ps after the edge in the check's copies of the models, all three runs pass on R11's netlist: idle 7.1% and stream 46.3% of the workload's standard-cell power.
Clock power is 5.1 of the 8.2 mW of cell power in the stream run, much of it in the tree builder's chains of BUFx16f above the gates, which run whenever the root gate is open.
Single-load links of those chains whose load stands within 10 um become BUFx4 before global routing (119 of them).

Each scan chain now ends on the flop with a synchronous reset nearest its planned end, between 18 and 115 um away.

What failed on the way
----------------------

``repair_design`` after the new tree stopped three times with a segmentation fault in ``dbNetwork::net`` (``repairDriver``), at 8 threads and at 1, while the stitched database before the tree repaired cleanly.
The tree stage no longer runs it; the global route stage repairs slew and capacitance.
The cause was not found.

The first global route run stopped in setup repair::

   [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance g_lane\[5\].u_lane.u_slot_gate.u_cell

The tree's cells are kept from setup repair so that it cannot swap them to SLVT, and the clock gates were among them.
Gates now stay free after the global route stage.
That run also swapped every single-load delay link, near or far (126), and is limited to loads within 10 um since (119).
The register skew at SS on global-route parasitics, before and after the balance, was:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - trial: R11's stitching, post-tree ``repair_design``, no shift-mode stage, no swap
     - 210 ps
     - 152 ps
   * - first run: every single-load link swapped
     - 264 ps
     - 248 ps
   * - this run: links within 10 um swapped
     - 279 ps
     - 206 ps

The runs differ in more than the swap, so its share is not known.

Figures
-------

Detailed routing of the new tree converged to no violations in 44 minutes at 14 threads.
The ECO stage's first step reads the routed database with its extracted SPEF for each corner, as sign-off does, and gave these figures before any ECO change::

   eco_before   func  setup WNS  -274.8 TNS   -90042.7 (1432)  hold WNS   -80.0 TNS -17315.8 (1020)  cells 65726, 10036 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (511c3b9)
     - R12 (routed, before the ECO)
   * - Skew at SS after the tree, estimated wires
     - 92 ps
     - 106 ps
   * - Skew at SS on global routes, after the new balance
     - 230 ps (no balance)
     - 206 ps
   * - Setup WNS / TNS at global route after repair
     - -202.4 / -30,822 ps
     - -249.5 / -60,863 ps
   * - Hold WNS at global route
     - -178.7 ps
     - -86.9 ps
   * - Setup WNS / TNS, routed, extracted (func SS)
     - -255.8 / -46,900 ps
     - -274.8 / -90,043 ps
   * - Hold WNS / TNS, routed, extracted (func FF)
     - -174.4 / -26,344 ps
     - -80.0 / -17,316 ps
   * - Cells, standard-cell area
     - 65,172, 9,988 um2
     - 65,726, 10,036 um2

Hold improved by 94 ps on the routed wires, and setup did not: the worst setup paths are the enable checks of the lane gates (``g_lane[1].u_lane.u_lane_gate`` and ``u_result_gate``), whose clock pins sit 150 to 220 ps above their registers in the tree, so an enable path has that much less than a period.
Repair at global route stopped at -181 ps on them, and legalizing its cells afterwards brought the figure back to -249.5 ps.

What did not finish
-------------------

The routed database of this run has two faults that the ECO stage now repairs: the clock loop of lane 1 (11 registers without a clock) and 274 delay buffers without supply connections (``[WARNING ODB-0383] ... is marked do not touch and will be skipped in global connections``).
The ECO stage's leaf balance on extracted parasitics was still running after 18 minutes and was stopped.
With ``ECO_TIMING=0`` the stage moved the two looped buffers, connected the supplies and marked 3 nets for routing, but its detailed route then reported 3,602 connectivity breaks and 12,582 unvisited pins on nets it had not touched, and stopped with a segmentation fault::

   Error: delaynet_267_clk 2 pin not visited #guides = 9
   Error: checkConnectivity break, net s_axis_tdata[8]
   make: *** [flow/back_end.mk:46: build/flow/eco.odb] Error 139

A likely cause, not yet tested, is that the stage reads the routed database without global routes in memory, so the incremental global route gives the router guides that do not cover the design.
The ECO stage has never completed; R11 ran without it.
So there is no final database, GDS or sign-off run of R12, and the sign-off figures in the README stay R11's.
Not run on R12: sign-off (only ``--only lock,design,bench,coverage,mutants``, which passed), the own checks on a final netlist, and the IR check on the new grid.
The four-state reset check ran on a netlist written from the routed database before the ECO (``route_unfilled.odb``, fillers and taps left out) and passed in 27 s::

   XCHECK PASS

The scan shift check on the same netlist failed on chains 4 and 5, which hold the 11 registers of the clock loop (5 and 6 of them), and passed on the other six::

   4        1517       1517   1582      0    1582  FAIL 1582 bits wrong or unknown
   5        1517       1517   1582      0    1582  FAIL 1582 bits wrong or unknown
   SCAN FAIL chain 4, chain 5
