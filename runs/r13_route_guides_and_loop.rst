R13 Global route again, kept guides, and a clock loop in the final database
===========================================================================

R13 took R12's clock tree (stitching, tree and shift-mode hold unchanged) through the fixed global route stage, a new detailed route, and the ECO stage, whose detailed route failed again.
The final database was then built from the detailed route (``ECO=0``, commit 02dc34a) and went through a whole ``signoff`` run and the own checks.
Global and detailed routing ran at 14 threads, the ECO at 14 and its trials at 4 and 6.

Global route stage
------------------

The first run stopped after the balance, in ``repair_design``::

   grt_balanced func  setup WNS  -333.9 TNS  -127830.2 (1518)  hold WNS   -63.9 TNS -13079.1 (802)
   [ERROR EST-0104] inconsistent parasitics state

The only change against R12's stage was the ``global_connect`` that connects the delay buffers' supplies before the tree is marked.
It is gone from the stage, and the route stage now connects the supplies of marked cells at its end (3,473 cells released, no ODB-0383 in its log).
The second run completed in 65 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Failing endpoints
     - Hold WNS (ps)
     - Skew at SS (ps)
   * - global routes, before balance
     - -305.0 / -96,562
     - 1,415
     - -105.2
     - 278.9
   * - after gate and leaf balance
     - -333.9 / -127,830
     - 1,518
     - -63.9
     - 206.4
   * - after repair and legalization
     - -260.8 / -42,925
     - 751
     - -77.5
     -

Repair reached -179.7 ps, and legalizing its cells with the incremental global route took the figure back to -260.8 ps, as in R12.

Detailed route and guides
-------------------------

Detailed routing reached no violations in 55 minutes (peak 16.3 GB).
Before it starts, the stage now writes the global router's 787,074 guides to ``route.guide``.
R12's ECO had read back the guides that detailed routing leaves in the database and crashed after thousands of "pin not visited" messages.
With the file's guides read back, no such message came.

The ECO's detailed route
------------------------

The ECO read back the guides, found the loop below and moved its buffer, repaired hold on the extracted wires, and marked 4,566 nets for routing::

   eco_before   func  setup WNS  -298.4 TNS   -68656.6 (1110)  hold WNS   -83.1 TNS -17594.3 (960)
       final |       0 |      33 |            0 |    +0.7% | -35.193 | -153.548 | g_lane[3].u_lane.g_buffer[3].data[114]$_DFF_P_/SI

Its detailed route, beside the wires of the other nets, then grew violations in the first iteration and was stopped::

   Completing 20% with 0 violations.
   Completing 30% with 1199654 violations.
   Completing 80% with 2617196 violations.

A trial on R12's database that ran a full global route first had shown the same (2.0 million at 70%), with the router reporting ``Routed nets: 0`` because every net already had wires.
Detailed routing in this OpenROAD does not route a few nets beside existing wires here.
A trial that destroys every signal wire after the ECO's changes (63,973 nets) and routes the whole block again from the guides then ran on R13's database at 6 threads, and the ECO stage now does the same (commit 3c7e523).
It converged, but more slowly than the route stage, and was stopped after four iterations without finishing:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route stage (14 threads)
     - ECO trial (6 threads)
   * - 0
     - 25,859
     - 36,622 (25 minutes)
   * - 1
     - 4,745
     - 13,994
   * - 2
     - 4,257
     - 12,419
   * - 3
     - 348
     - 8,540

The route stage reached no violations in its 9th iteration, so the trial's database, and a final database with hold repaired, are still to come.

The clock loop
--------------

The netlist check found a loop in the final netlist::

   netlist FAIL: clock of \g_lane[1].u_lane.scan_end[0]$_DFF_P_ does not end

Split leaf buffer ``leaf_13088_010172`` takes its input from its own output, so lane 1's ``scan_end[3:0]`` have no clock.
The global route stage's leaf report shows it 95 ps late in the first leaf pass, which moved it, and absent from the second.
The leaf balance already skipped the outputs of the leaves in its table by name, and how the loop got past that was not found.
Since this run, it also follows each candidate net up through its drivers and skips one that reaches the moving leaf; the ECO moves any looped buffer onto the nearest net of its own gate's subtree (on R13, onto lane 1's ``clk_scan`` at its gate, 42 um away).
Neither change is in R13's final database.

Sign-off and own checks
-----------------------

The loop fails seven of the sign-off's checks and three of our own, and stops the activity simulation behind the power and IR checks::

   FAIL  structure    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (leaf_13088_010172)
   FAIL  crossings    fail clocked/func: 4 registers whose clock pin can switch and takes no clock of the SDC
   FAIL  equiv        fail loops: only in the final netlist: the loop through leaf_13088_0_net10172
   FAIL  rtl          fail loops: only in the final netlist: the loop through leaf_13088_0_net10172
   ERROR gatesim      the bench does not build: ... Wire inputs its own output, creating circular logic
   ERROR power        the bench does not build: ... Wire inputs its own output, creating circular logic
   OPEN  ir           the bench does not build (the same)

So the new M8 and M9 grid has still not been measured.
The checks that do not see the loop read:

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (sign-off)
     - R13 (sign-off)
   * - Setup WNS func SS
     - -255.8 ps (1,010 endpoints)
     - -298.4 ps (1,122)
   * - Setup WNS func TT
     - -33.6 ps
     - -56.4 ps (33)
   * - Hold WNS func FF
     - -174.4 ps (940)
     - -72.2 ps (956)
   * - Hold WNS shift FF
     - -183.4 ps (953)
     - -72.2 ps (994)
   * - Hold WNS func SS
     - 
     - -57.0 ps (280)
   * - Output hold
     - ev_ready -10.9 ps
     - apb_pslverr -17.2 ps (shift FF)
   * - Slew over 320 ps, func SS
     - 735 pins
     - see ``kenilworth_mor:electrical``

Own checks on R13's final netlist: floorplan, four-state reset on the RTL and on the netlist pass; netlist, scan shift (chain 1, which holds the four registers) and power fail.

Setup
-----

The worst path is again a clock-gate enable, now launched from a free-running register::

   Startpoint: g_lane[5].u_lane.slot_free$_SDFF_PN0_
   Endpoint: g_lane[1].u_lane.u_request_gate.u_cell (rising clock gating-check end-point clocked by clk)
     5   54.5   20.8   35.6  834.4 ^ clkbuf_1_1_0_clk_root_regs/Y (BUFx16f_ASAP7_75t_L)
               261.3   86.3  920.7 ^ g_lane[5].u_lane.slot_free$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                     7.0 1419.8 ^ g_lane[1].u_lane.u_request_gate.u_cell/CLK (ICGx4_ASAP7_75t_L)
                            -298.4   slack (VIOLATED)

The free-running registers hang below a chain of 15 delay buffers after the root gate (``delaybuf_238`` to ``252``) and a two-level tree whose last net carries 54.5 fF over long wires, so this register is clocked at 921 ps with 261 ps of slew.
The gate it drives is clocked at 532 ps, which leaves the enable path 389 ps short of a period before any logic.
Two changes follow from this path: leaves for the free-running registers (their nets mix registers and buffers, so the leaf repair does not cut them), and gates placed closer to their registers so that their clock pins sit nearer the registers' arrival.

What did not run
----------------

No ECO completed, so hold was not repaired after routing and the four looped registers stay in the final database.
The power and IR figures, the gate-level bench and the equivalence checks have no R13 result.
