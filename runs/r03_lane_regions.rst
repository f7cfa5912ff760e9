R03 Lane regions and net weights in global placement
====================================================

R02 showed the outer lanes' flops 100 to 250 um from their tables.
We tried two ways of holding each lane near its table, on the RTL of commit cd4349d, each with 4 threads in a scratch build folder.

Lane-pair regions
-----------------

Synthesis kept each ``mor_lane`` as a module (a ``keep_hierarchy`` attribute on the lane instances, in a scratch copy of the top), so that every cell of a lane carried the lane's name.
A Tcl step after the scan flop swap made one region a lane pair, with the pair's cells as its group, first as the pin channel plus the band of rows above the pair (two boxes), then as one rectangle over the pair's whole column.
Both times global placement stalled::

   [INFO GPL-0015] Region area:                  6725.709 um^2
   [INFO GPL-0019] Utilization:                    23.497 %
        1570 |   0.6447 |  5.819792e+06 |   -0.83% |  1.78e+10 |
        1580 |   0.6555 |  5.877729e+06 |   +1.00% |  2.34e+10 |

Each region was under a quarter full, so the stall is not a lack of room.
We stopped both runs and left regions out of the flow.

Timing-driven net weights
-------------------------

A second run kept the flat netlist and raised ``-timing_driven_net_weight_max`` to 8 and ``-timing_driven_nets_percentage`` to 20.
The lanes' flops did not move toward their tables:

.. list-table::
   :header-rows: 1

   * - Lane
     - Table x (um)
     - Median flop x, stock weights (R02)
     - Median flop x, raised weights
   * - 0
     - 17
     - 164
     - 163
   * - 3
     - 125
     - 181
     - 169
   * - 4
     - 302
     - 225
     - 185
   * - 7
     - 409
     - 227
     - 267

Most of a lane's flops are its 512 row-buffer bits, which connect to the bank buses from the centre, so the placer is right to keep them there.
What matters is the loop from the table's read data back to its address, and the lane restructure of commit 1ec4c82 took that to a few levels of logic with accept as the last pick.
After the clock tree and its timing repair, no lane path was among the failing endpoints of the back-end trial on the same placement (R04).
The flow keeps the stock weights.
