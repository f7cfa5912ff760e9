R14 Trimming the free-running registers' clock chains at global route
======================================================================

R14 was to take R13's clock tree (R12's stitching, tree and shift-mode hold) through a new global route stage, a detailed route and the final database, and through a whole ``signoff`` run.
It ran in a separate checkout with the frozen RTL of 56bb2b5 and the flow scripts of d9fb036 and its fixes below, at 14 threads.
No run got past the global route stage, so R14 has no database and no sign-off figures.

What the stage was to fix
-------------------------

R13's worst setup paths (475 endpoints, down to -298.4 ps) started at ``slot_free`` of lanes 5 and 7.
These registers hang on the root gate's output with no unit gate of their own, below a chain of 15 delay buffers.
The tree stage timed that chain as BUFx16f, and the global route stage then swapped its single-load links to BUFx4 for clock power, about 8 ps slower each.
Nothing below balanced the free-running registers again, so R13's signoff run clocked them at 866 to 921 ps against a register mean near 720 ps.
The stage was given a trim: each stretch of tree below ``clk`` and ``clk_root`` that clocks free-running registers is compared with the register mean, and single-load links above all of its registers are taken out from the top.
It also got a second round of setup repair after legalization, and the ECO a slew repair before its hold repair.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Trim
     - Outcome
   * - 1 (d9fb036)
     - in the first branch pass, after the global route
     - ``[ERROR EST-0104] inconsistent parasitics state`` in the branch balance right after the trim
   * - 2 (trial)
     - as 1, then an incremental route and ``estimate_parasitics -global_routing``
     - the same error in the branch balance, on R13's database
   * - 3 (3b56180)
     - before the global route, on placement estimates
     - ``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance delaybuf_311_clk``
   * - 4 (e652c42)
     - as 3, with the tree's marked cells released
     - the trim and the global route ran, then EST-0104 in the branch balance at 07:34

So a trim that removes buffers and nets by odb leaves the estimator in a state that the later branch balance refuses, whether the global route comes before or after it.
The same trim in a tree stage trial, followed by ``detailed_placement`` and ``estimate_parasitics -placement``, passed all three balance passes.
The swap and the trims have therefore moved to the tree stage (55b1976), which the next full build runs.

Run 4 trimmed as intended::

   ungated registers below delaybuf_310_clk: 37 at +35.3 ps from the mean, 1 links (55.3 ps) taken out
   ungated registers below delaybuf_238_clk: 11 at +109.6 ps from the mean, 3 links (94.4 ps) taken out
   ungated registers below delaybuf_311_clk: 37 at +15.1 ps from the mean, 0 links (0.0 ps) taken out
   ungated registers below delaybuf_241_clk: 11 at +38.1 ps from the mean, 1 links (33.6 ps) taken out

Its global route then read worse setup than R13's::

   R13  grt_unrepaired func  setup WNS  -305.0 TNS   -96562.0 (1415)  hold WNS  -105.2
   R14  grt_unrepaired func  setup WNS  -472.2 TNS   -89348.3 (1207)  hold WNS  -136.9

A trial that repeated run 4 up to this point and reported the paths shows why::

   Startpoint: g_lane[4].u_lane.result_valid$_SDFF_PN0_
   Endpoint: g_lane[1].u_lane.u_result_gate.u_cell
     3   16.6   21.8   23.0 1323.3 ^ delaybuf_248_clk/Y (BUFx16f_ASAP7_75t_L)
                37.1    9.2 1332.6 ^ g_lane[1].u_lane.u_result_gate.u_cell/CLK (ICGx4_ASAP7_75t_L)
                            -472.2   slack (VIOLATED)

Lane 1's result gate takes its clock from the same chain, below the links that the trim took out, so its clock came about 100 ps earlier and its enable path lost that much.
The trunk search counted only registers below a link and did not see the gate.
In the tree stage the branch balance runs after every trim and balances such a gate again.
The next worst paths, ``current_buffer`` to ``nibble_run`` in lane 6 at -465.2 ps, are those of R13's -273.5 ps before repair.

The commit message of 13881c3 puts the -472 ps on the ``slot_free`` loop through the queue; that was a guess made before this trial, and it is wrong.
That change stands on R13's own figures (up to -130.7 ps into ``slot_free`` at SS).

What followed
-------------

The RTL got four changes after the freeze, each for a report or a failing test, and the plan lists them: the lane's idle flag while it is disabled, registered table strobes and read-back between the configuration and the lanes, kept copies of the current buffer select, and a ``slot_free`` without the queue's load of its own cycle.
The ECO now destroys every signal wire after its edits and routes the block afresh, globally and then in detail, since R13's trial from the route stage's guides stood at 8,540 violations after four iterations (92dc9fa).
None of this has been through a layout yet.
CI passed on 13881c3 in a fresh clone with an empty HOME: 7 steps, 2,081 s, beside the other runs of the session.

What did not run
----------------

No detailed route, ECO, final database or sign-off run came out of R14.
The second round of setup repair and the ECO's slew repair have not run.
