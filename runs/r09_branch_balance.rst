R09 Clock branch balance
========================

R06 had left 157 ps of register skew at SS and 92 ps at FF after the tree, and hold repair after global routing did not converge.
On the frozen RTL (56bb2b5) the clock tree stage was run three times on the same placement, each time reading the reports of the one before.

Run 1 added a pass that compares each clock gate's registers with the mean of all registers at SS, moves a late gate's clock pin to an earlier net nearby and puts buffers in front of an early gate.
The branch means came within 12 ps of the register mean, but the stage stopped on the second pass::

   branch balance: 225 gates, register mean 575.7 ps, 66 moved earlier, 62 delayed
   [ERROR EST-0104] inconsistent parasitics state

``insert_buffer`` refuses to start while nets that were reconnected through the database still wait for their parasitics, so the buffers now go in before the pins are moved.
A late gate may also only move to a net of its own stretch of tree, since a net below another gate would put one gate behind another.

Run 2 got through the balance, and its report of the worst hold paths before repair showed two faults that the balance could not see:

* The five observe gates only open in test mode, so in ``func`` the tree builder saw no registers behind them and delayed their clock pins by 25 to 28 buffers to the register mean. Their gating check from the core reset then missed hold by 188 ps, and hold repair cannot buffer a gating check.
* The lane tables hang on their lane's clock tree, whose nets are 80 to 120 um from the table because the lane's flops sit toward the centre. The wire to the macro pin made the tables up to 13 ps late instead of 60 ps early, and the table write data from the configuration registers missed hold by 60 ps.

The free-running registers (skids and synchronizers) were also 33 ps late on average.

Run 3 takes the builder's delay chain off every gate whose registers are not clocked in the mode, trims the free-running registers' delay chain by three buffers before the balance, gives a macro with no tree net within 40 um a buffer of its own beside the clock pin, and scores macro taps with an estimate of the wire delay.

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree stage
     - R06 (1ea53ac)
     - Run 2
     - Run 3 (db20f64)
   * - Register skew at SS
     - 157 ps
     - 105 ps
     - 92 ps
   * - Register skew at FF
     - 92 ps
     - 81 ps
     - 72 ps
   * - Mean insertion delay at SS
     - 582 ps
     - 587 ps
     - 585 ps
   * - Gates off the mean by more than 12 ps
     - 
     - 2 of 225
     - 1 of 225
   * - Free-running registers against the mean
     - 
     - +32.8 ps
     - -6.1 ps
   * - Hold before repair (worst, FF)
     - 
     - -188.1 ps
     - -66.9 ps
   * - Hold after repair (worst, FF, 10 ps margin)
     - +8.6 ps
     - -174.3 ps
     - -44.4 ps (252 endpoints)
   * - Setup after repair (SS)
     - -15.7 ps
     - -26.7 ps
     - -9.6 ps (3 endpoints)

Hold repair in run 3 added 2,653 buffers and stopped at -44.4 ps on a scan input of lane 3, whose capturing flop lies 46 ps of wire (140 ps slew) away from its leaf buffer.
Three lane tables still come out 0 to 14 ps behind the register mean rather than 60 ps ahead, because even their lane tree's first net is that far away.
Both are left for the routed ECO, and the remaining within-branch spread of the lane gates (30 to 50 ps) follows from the lanes' flops being spread over up to 250 um.
