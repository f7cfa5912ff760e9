R06 Clock tree and global route of 1ea53ac
==========================================

``make back-end`` ran from the placement of R05 with 8 threads.

Scan stitching made 8 chains of 1,514 and 1,515 flops (12,119 scan flops, 62 mm of flop-to-flop wire), each chain one vertical slice of the die, taken one clock gate's flops at a time.
Chains start on a core flop, and the 82 APB flops sit together as the second group of chain 0.
The scan shift check traced every chain from ``scan_out`` back to ``scan_in`` and shifted 1,580 bits through each with no wrong or unknown bit, on the stitched netlist and again on the netlist after the clock tree and shift-hold repair.

The clock tree stage took 940 s and the shift-hold stage 274 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Register sinks
     - 12,119
     - 12,119
   * - Mean insertion delay
     - 582 ps
     - 366 ps
   * - Register skew
     - 157 ps
     - 92 ps
   * - Bank 0 clock lead over the register mean
     - 58 ps
     - 
   * - pclk skew
     - 14 ps
     - 13 ps

After the tree and its repair, func setup at SS had one failing endpoint, a clock-gate enable (``u_queue.row_parity`` to the gate of lane 3, -15.7 ps), and the worst flop path had +125.6 ps.
Hold was +8.6 ps in ``func`` and +10.0 ps in ``shift`` at FF.

Global routing on M2 to M7, with M2 derated by half and M3 by 35%, needed 8 extra iterations and then had no overflow in any layer (22.5% usage, 883 mm of wire).

With global-route parasitics the timing was far worse than the placement estimate had shown.
The stage's own figures before and after its repair::

   grt_unrepaired func  setup WNS  -277.5 TNS   -67862.3 (940)  hold WNS   -84.3 TNS -16324.4 (674)
   [INFO RSZ-0094] Found 924 endpoints with setup violations.
       final |      20 |     658 |      195 |     13 |    71 |    +0.1% |  -21.417 |   -12556.2 | ...
   [INFO RSZ-0046] Found 1442 endpoints with hold violations.

Setup repair brought the worst slack to -21.4 ps, on the result stage's busy flag and the bank-bus paths into the row buffers of the outer lanes, whose buffers the placer set near the centre while their select logic stayed by the table.
Hold repair then did not converge: after 1,210 iterations the worst hold slack stayed at -70.2 ps on a scan input of a lane-6 row buffer, and the hold TNS stood at -5.6 ns from iteration 660 on, while buffers kept being added.
We stopped the run there, before detailed routing, so this commit has no routed database.

A separate look at the database after the clock tree, in ``func`` at FF with placement parasitics, found 553 hold endpoints below zero, 50 of them scan inputs and the rest ordinary data and macro pins (lane table write enables at -76 ps, dispatcher flops at -61 ps).
That analysis did not set the clock-wire resistance that the tree stage uses, so its figures are only a pointer.
The spread of the gated branches of the tree (92 ps of skew at FF, 157 ps at SS) is the common cause, and the next step is a tree that balances the gated branches and the ports, before any more hold buffers.

A trial then took the database after the clock tree through global routing again without the repair (13 extra iterations, no overflow, 12 minutes) and started detailed routing on it.
The first attempt stopped at once, because ``detailed_route`` no longer takes layer options (DRT-0509), which the route stage now leaves out.
The second attempt was still in pin access when this record was written, so nothing of the detailed route is measured here.
