R32 Smaller tree buffers, through the patch stages to sign-off
==============================================================

R32 ran the back end of c3858ab from R27's scan-stitched database: the tree stage with BUFx12 levels and BUFx8 leaves (R30's trial database, whose scripts differ from c3858ab's only in a comment), then the stages to the ECO at 6 threads and the three patch stages at 8, in a scratch copy of the checkout.
The databases were copied into the build after ``make`` had written each stage's stamp, and ``make final gds`` and the rest of the back end carried on from them.

Why the smaller buffers
-----------------------

A walk of R29's clock tree with the activity of the power check's own runs (typical corner, R29's netlist and SPEF) split the tree's cells by what they drive::

   run        buffers to gates   buffers to buffers   leaf buffers   unloaded   total
   stream         1.318 mW           1.119 mW           0.756 mW     0.047 mW   3.268 mW
   workload       1.321 mW           1.162 mW           1.044 mW     0.212 mW   3.769 mW

So the tree's buffers were 3.27 of the stream run's 6.06 mW of standard-cell power, nearly all of them switching in both runs.
At the tree stage, with every clock net switching, the smaller buffers drew 28.7% less in the buffers driving gates, 30.1% less in those driving buffers and 9.5% less in the leaves (R27's tree against R30's).
Scaled onto R29's runs, that predicted 0.79 mW less in the stream run and 0.83 mW less in the workload, a stream ratio of about 37.0% instead of 40.2%.

Stages
------

Our own figures (setup at SS and hold at FF in ``func`` unless named, on each stage's own parasitics)::

   cts                setup    0.3 (0)    hold -13.9 (7)     (R30)
   shift_hold         shift hold 4.7
   global_route       setup    0.4 (0)    hold -53.6 (355)   overflow 0
   route              0 router violations
   eco                setup   -4.1 (5)    hold -24.2 (113)   clock pins up to 339 ps at SS, 110 over 60 ps
   patch_func         setup  -19.5 (8)    hold -11.2 (1)     24 pins over the slew limit
   patch_func2        setup   -3.3 (4)    hold  -9.1 (2)     22 pins over the slew limit
   patch_shift        shift hold 7.7 (0)                     22 pins over the slew limit

The first functional patch buffered the enables of the queue's head and spare gates and gave both gates a later clock, and delayed the port registers that FF found early (51 over the window at FF before, 2 after).
The second repaired setup to +16.0 ps and read -3.3 ps after its route.
Its hold miss is ``scan_in[6]`` into a crossbar scan input, which the shift patch repairs, since it repairs every path from the inputs.

Port registers
--------------

``signoff run --only clocks`` on the ECO database (through the final stage in the scratch copy) passed clock-pin slew at TT and found::

   fail port_skew/func/SS/clk: 0.077204 ns (at most 0.0444), u_crossbar.g_bank[1].g_group[5].group_marks[10]$_DFFE_PP_/CLK at 0.7269, mean 0.6496; 3 of 570 port registers over
   fail port_skew/func/TT/clk: 0.068663 ns (at most 0.0444) ... 2 of 570 port registers over
   fail port_skew/func/FF/clk: 0.069477 ns (at most 0.0444) ... 51 of 570 port registers over

The late ones sit behind the crossbar's group gates.
One BUFx8 leaf, ``clkbuf_leaf_48_clk_root``, drives the clock pins of 43 of them over 103 fF of wire: 182 ps of slew at its output and up to 348 ps at the gates, which then take about 155 ps instead of 60.
Their 688 registers lie 3 to 86 ps after the mean at SS, and three of them are port registers.
The slew is in the wire: the same leaf as a BUFx16f still gave 316 ps (a trial on the ECO database), and a buffer in front of each late gate, placed at the gate, made it later, since the buffer took the slow edge instead.
The leaf has to be split, at the tree stage or in the ECO's leaf repair, which today handles only register clock pins.
The patches left it as it was.

Sign-off
--------

The whole run (``-j 7 --record``) beside our own checks (3 threads) ended::

   SIGNOFF FAIL kenilworth_mor (not signed off): 25 passed; failed: slack; open: clocks, electrical

   fail pending/*: nothing fails under the pending row kenilworth_mor:slack: remove the row
   fail slew/func/SS: 22 pins over; worst u_crossbar.g_bank[1].g_group[0].u_group_gate.u_cell/CLK 0.3482 ns (at most 0.32)
   fail slew/func/TT: 18 pins over; worst u_crossbar.g_bank[1].g_group[0].u_group_gate.u_cell/CLK 0.3344 ns (at most 0.32)
   fail slew/func/FF: 19 pins over; worst u_crossbar.g_bank[1].g_group[0].u_group_gate.u_cell/CLK 0.3453 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.079323 ns (at most 0.0444), u_crossbar.g_bank[1].g_group[5].group_marks[10]$_DFFE_PP_/CLK at 0.7266, mean 0.6473; 3 of 570 port registers over

Setup and hold passed in both modes at every corner (+1.1 ps and +0.5 ps), so ``slack`` failed only on its stale pending row, which is now gone.
Every slew miss is a clock pin of a crossbar group gate on ``clkbuf_leaf_48_clk_root``, so one leaf split should close both open checks.
Routing, DRC, LVS, parasitics, the grid, IR drop (1.55%, 10.8 mV), clock-pin slew (48.1 ps at TT) and the gate-level simulation passed.

Our own checks all passed; the power check read::

   run         window (cycles)  total mW  macro mW  cells mW
   workload      6317-9645        55.320    41.116    14.205
   idle          1386-21385        2.305     1.676     0.629
   stream        1307-9730        22.415    16.841     5.574
   idle / workload standard-cell power 0.044, within the limit 0.15
   stream / workload standard-cell power 0.392, within the limit 0.40

.. list-table::
   :header-rows: 1

   * - Check
     - R31 (R27's tree)
     - R32 (smaller tree buffers)
   * - Setup, func SS
     - -26.3 ps (5)
     - +1.1 ps
   * - Hold, every mode and corner
     - pass
     - pass (+0.5 ps)
   * - Port registers from the mean
     - pass at SS, TT and FF
     - 79.3 ps at SS (3 over), 71.3 ps at TT (2), 72.5 ps at FF (2)
   * - Slew over 320 ps, SS / TT / FF
     - 7 / 1 / 1
     - 22 / 18 / 19 (gate clock pins on one leaf)
   * - Stream / workload cell power
     - 40.2% (6.07 of 15.09 mW)
     - 39.2% (5.57 of 14.21 mW)
   * - Idle / workload cell power
     - 4.1%
     - 4.4%
   * - Cells, cell area
     - 64,854, 10,065 um2
     - 65,338, 9,924 um2

Against R31, whose patch flow differs only in the margins of its functional patches, standard-cell power fell by 0.50 mW in the stream run and 0.88 mW in the workload, where the scaled estimate had given 0.79 and 0.83 mW for the tree alone, so the ratio fell by 1.0 point instead of 3.2.
The difference was not broken down by cell; the estimate held the registers' own clock-pin power as it was, and smaller leaves give slower edges at the registers.
