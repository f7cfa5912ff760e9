Runs
====

One row a run that decided something, newest last.
Setup WNS and TNS are at the SS corner in mode ``func``, hold at the FF corner, with ideal clocks before the clock tree.
Overflow is the global router's estimate, and area is the standard-cell area of the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - 6086050
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,630
     - ``r01_trial_synthesis.rst``
   * - R02a
     - 6086050, flow of cd4349d
     - placement
     - -1,270
     - -289,025
     - -8.7
     - 
     - 
     - 
     - ``r02_first_placement.rst``
   * - R02b
     - cd4349d
     - placement
     - -86
     - -2,529
     - -10.0
     - 0
     - 
     - 8,812
     - ``r02_first_placement.rst``
   * - R03
     - cd4349d
     - global placement (trials)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_lane_regions.rst``
   * - R04
     - between cd4349d and 1ec4c82
     - clock tree
     - -109.9
     - -240
     - +6.1
     - 
     - 
     - 9,624
     - ``r04_first_clock_tree.rst``
   * - R05
     - 1ea53ac
     - placement
     - -35.8
     - -512
     - -10.3
     - 0
     - 
     - 9,003
     - ``r05_placement.rst``
   * - R06
     - 1ea53ac
     - global route and its repair (stopped in hold repair)
     - -21.4
     - -12,556
     - -70.2
     - 0
     - 
     - 
     - ``r06_clock_tree_and_global_route.rst``
   * - R07
     - 89225f7
     - own checks on good and bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r07_own_checks.rst``
   * - R08
     - 5f38635, 56bb2b5
     - placement (observe point selection), function checks of the frozen RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_observe_points.rst``
   * - R09
     - db20f64
     - clock tree (three runs, figures of the last)
     - -9.6
     - -15
     - -44.4
     - 
     - 
     - 9,821
     - ``r09_branch_balance.rst``
   * - R10
     - 511c3b9 (ECO=0)
     - global and detailed route, final database, GDS
     - -202.4 (global route)
     - -30,822
     - -178.7
     - 0
     - 0 (router)
     - 9,988
     - ``r10_first_routed_database.rst``
   * - R11
     - 511c3b9 (ECO=0)
     - whole sign-off run
     - -255.8
     - -46,210
     - -174.4
     - 0
     - 0 judged
     - 9,988
     - ``r11_first_signoff_run.rst``
   * - R11b
     - dc17ffc, database of 511c3b9 (ECO=0)
     - whole sign-off run, SIGNOFF OPEN
     - -255.8
     - -46,210
     - -174.4
     - 0
     - 0 judged
     - 9,988
     - ``r11_first_signoff_run.rst``
   * - R12
     - 2794c0c (global route), 7036fab (ECO)
     - detailed route; ECO stopped, no final database
     - -274.8
     - -90,043
     - -80.0
     - 0
     - 0 (router)
     - 10,036
     - ``r12_clock_leaves_and_grid.rst``
   * - R13
     - 02dc34a (ECO=0)
     - whole sign-off run, SIGNOFF FAIL (clock loop); ECO stopped
     - -298.4
     - -68,820
     - -72.2
     - 0
     - 0 judged
     - 10,035
     - ``r13_route_guides_and_loop.rst``
   * - R14
     - d9fb036 to e652c42, frozen RTL of 56bb2b5
     - global route, stopped in the clock balance (EST-0104)
     - -472.2 (before repair)
     - -89,348
     - -136.9
     - 0
     - 
     - 9,899
     - ``r14_ungated_chain_trim.rst``
   * - R15
     - a48be5a (RTL of 902c953)
     - global route, stopped with overflow after 26 extra iterations
     - -0.1 (tree stage)
     - -0.1
     - -55.2
     - 5,380 (trial, 4 iterations)
     - 
     - 10,035
     - ``r15_new_rtl_congestion.rst``
   * - R16
     - de5000c (RTL of 902c953)
     - global route when recorded
     - -5.7 (tree stage)
     - -7.5
     - -85.8
     - 1,019 (trial on the placed database, 4 iterations)
     - 
     - 10,045
     - ``r16_north_pins.rst``
   * - R17
     - 4fdf78f, then 83162ca (RTL of 902c953)
     - global route, twice 50 extra iterations without convergence, the second with M6 derated 0.05 (563 left)
     - -0.3 (tree stage)
     - -0.3
     - -46.7
     - 635 (trial on the placed database, 4 iterations); 49 with M6 derated 0.05
     - 
     - 9,947
     - ``r17_fixed_north_pins.rst``
   * - R18
     - a6571f3, 065f69e, then 43acdc0 (RTL of 902c953)
     - whole sign-off run on the routed database without ECO (global route: 116 overflow after 50 extra iterations, then none after 11 with M2 derated 0.3 and M6 not at all)
     - -50.0
     - -5,541
     - -92.8
     - 0
     - 0
     - 9,950
     - ``r18_hold_cells_and_congestion.rst``
   * - R19
     - e88f43d, then 323d919 (RTL of 902c953)
     - ECO stage on R18's route, twice, and a whole sign-off run on the second: setup and hold better than R18, but 36,075 routing rule violations in the final database (cause not found), so R18 stays the best database
     - -34.8
     - -256
     - -25.0
     - 0
     - 29,215
     - 10,146
     - ``r19_eco_stage.rst``
   * - R20
     - 6026fed (RTL of 902c953)
     - whole flow with the ECO stage on a new machine, and a whole sign-off run: routing, DRC and LVS pass on the ECO's database, open on slack, clocks and electrical
     - -10.3
     - -32
     - -14.6
     - 0
     - 0
     - 9,930
     - ``r20_eco_database.rst``
   * - R21
     - 8d59a8b, then f659474 (RTL of 902c953)
     - whole back end with the clock power changes, and a whole sign-off run: stream power 41.1% (43.9% in R20) and clock-pin slew within the limit, but setup, shift hold and port skew worse than R20
     - -46.9
     - -97
     - -9.4
     - 0
     - 0
     - 10,035
     - ``r21_clock_power.rst``
   * - R22
     - a5a09bc with the first balance buffer below a gate a BUFx8 (RTL of 902c953)
     - global route only (trial): register mean 602.5 ps at SS against 622.1 in R21 and 591.3 in R20
     - -15.4
     - -17
     - -41.7
     - 0
     - 
     - 9,808
     - ``r22_balance_sizing.rst``
   * - R23
     - e207a21, final stage of fe04704 (RTL of 902c953)
     - whole back end with the BUFx8 first link below a gate, and a whole sign-off run: setup -2.1 ps, stream power 40.3%, but the final stage's removal of dead clock buffers broke grid, DRC and routing, and the port registers sit up to 98 ps late at SS
     - -2.1
     - -2
     - -21.3
     - 0
     - 5
     - 9,979
     - ``r23_balance_sizing_routed.rst``
   * - R24
     - 71ef875 ECO and final on R23's routes (RTL of 902c953)
     - ECO with the test clock delay: APB flops within 8 ps of the core flops in shift, worst shift hold -16.7 ps against -23.4 in our stage figures; setup -11.2 ps after its detailed route; not signed off
     - -11.2
     - -33
     - -17.6
     - 0
     - 
     - 9,983
     - ``r24_test_clock_delay.rst``
   * - R25
     - 227221e ECO and final on R23's routes (RTL of 902c953)
     - ECO also takes out 27 dead clock buffers before its detailed route, and a whole sign-off run: grid and DRC pass, stream power 40.4%, setup -13.1 ps, one M2 spacing error found by sign-off
     - -13.1
     - -37
     - -21.2
     - 0
     - 1
     - 9,978
     - ``r25_eco_dead_buffers.rst``
   * - R26
     - R23's ECO database through the final stage of 227221e (RTL of 902c953)
     - hand-off: a whole sign-off run with routing, DRC, LVS and grid passing, open on slack (setup -2.1 ps), clocks and electrical; stream power 40.8%
     - -2.1
     - -4
     - -21.3
     - 0
     - 0
     - 9,983
     - ``r26_handoff.rst``
   * - R27
     - a3d3f8b tree to route, e393ad3 ECO and first shift patch, at 8 threads
     - the committed back end from the tree: tree to route equal to R23; the ECO's port delay on the fresh route left every port register within 41 ps at SS and 7 up to 51 ps early at FF; ECO setup -33.8 ps; its first functional patch was stopped (GRT-0703 in setup repair)
     - -33.8
     - -37
     - -36.1
     - 0
     - 
     - 9,944
     - ``r27_committed_back_end.rst``
   * - R28
     - e393ad3 patch stages on R23's ECO database (trial)
     - routing every net along the kept guides works (0 violations); shift hold repair slowed a functional path by 110 ps and missed the observe flops; sign-off setup -3.3 ps, func hold pass, 4 shift misses
     - -3.3
     - -3
     - 8.7
     - 0
     - 
     - 10,040
     - ``r28_patch_trial.rst``
   * - R29
     - af196d0 patch stages on R27's ECO database, then final and a whole sign-off
     - port registers and clock pins pass at every corner, func hold passes, slew 36 pins at SS; setup -23.3 ps, shift hold -51.5 ps, and 90 nets left without wires (routing, lvs, parasitics fail)
     - -23.3
     - -26
     - 8.0
     - 0
     - 
     - 10,034
     - ``r29_patched.rst``
   * - R30
     - tree stage of e393ad3 with smaller tree buffers (trial)
     - BUFx12 levels and BUFx8 leaves: 18.5% less clock-group power at the tree stage, 34 ps more latency at SS; not in the flow
     - 0.3
     - 0
     - -13.9
     - 
     - 
     - 9,583
     - ``r30_tree_buffers.rst``
   * - R31
     - patch stages of c3858ab's trials on R27's ECO database, then final and a whole sign-off
     - no open net; hold, port registers, clock pins, routing, LVS and DRC pass; setup -26.3 ps (5), slew 7 pins at SS, stream power 40.2%
     - -26.3
     - -76
     - 5.0
     - 0
     - 0
     - 10,065
     - ``r31_patch_routes.rst``
   * - R32
     - c3858ab from R27's stitched database (tree with BUFx12 levels and BUFx8 leaves), patches, final and a whole sign-off
     - setup, hold, routing, LVS, DRC, IR pass, stream power 39.2%; one BUFx8 leaf on 43 crossbar gates leaves 22 slew pins and 3 late port registers
     - 1.1
     - 0
     - 0.5
     - 0
     - 0
     - 9,924
     - ``r32_small_tree_buffers.rst``
   * - R33
     - 045e707 (core reset notice in the APB crossing, gate-only leaves split), ``make back-end`` from an empty build, then a whole sign-off
     - SIGNOFF PASS; own checks pass; port registers 36.0 ps from the mean, no slew miss
     - 4.0
     - 0
     - 4.3
     - 0
     - 0
     - 9,865
     - ``r33_reset_notice_and_gate_leaves.rst``
   * - R34
     - 0b07f78, RTL simulation of two core resets close together
     - RTL simulation; no failure with ``rst_n`` high 6 ``pclk`` cycles or more
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r34_reset_spacing.rst``
