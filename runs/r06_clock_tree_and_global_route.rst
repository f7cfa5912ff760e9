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

The repair that follows global routing met many more misses than the placement estimate had shown (WNS -127 ps, TNS -24 ns, 924 endpoints at its start), mostly on the bank bus paths into the row buffers of the outer lanes, whose buffers the placer set near the centre while their select logic stayed by the table.
After 1,060 iterations it stood at -51.9 ps and -14.7 ns.
What this run reached in the time left is given in the run table.
