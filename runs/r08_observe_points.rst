R08 Observe points and the RTL freeze
=====================================

``flow/scripts/observe_slack.tcl`` ran on the placed database of 5f38635 to find the logic whose every load is an SRAM input.
It counts such cells behind every SRAM input pin and reads the pin's setup slack at the slow corner with placement parasitics::

   g_bank\[2\].u_bank.u_macro/ce_in     net5353                       2      77.1     1.0
   u_queue.u_ram.u_macro/addr_in[3]     net6274                      20     313.8    20.0
   g_lane\[7\].u_lane.u_table.u_macro/addr_in[0] ...                  1     -20.2     0.0
   unobserved cells: 1265, in cones of SRAM pins: 3418 (cells counted once a pin)

The cones that count are in front of the bank and queue address, chip enable and write enable pins (17 to 105 cells a SRAM, slack 77 to 314 ps).
The write-data pins of all 13 SRAMs have 1 to 4 repeaters each (3,176 cells behind 1,304 pins), and the lane tables' address and chip enable are the lane loop (44 cells, slack down to -20.2 ps).
Following the selection of the timing-aware test point paper, the five address and enable groups were taken, and the write data and the loop were left out, with the reasons in the plan's observe point section.

Commit 56bb2b5 added ``mor_observe`` at the four banks and the queue: 15 flops, five clock gates that only ``test_mode`` opens, and the parity trees.
The bench passed its 12 runs on it, and ``signoff run --only lock,design,bench,coverage,mutants`` passed on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1ea53ac
     - 56bb2b5 (frozen)
   * - Cells after synthesis
     - 57,540
     - 57,467
   * - Standard-cell area after synthesis
     - 7,743 um2
     - 7,725 um2
   * - Line coverage
     - 
     - 99.7% (650 of 652)
   * - Branch coverage
     - 
     - 96.9% (247 of 255)
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The cell count fell slightly although cells were added, because ABC's mapping of the rest moved by more than the observe logic costs.
The three surviving mutants are the ones listed before (the root wake term that only saves power, a redundant term of the result stage's busy flag, and bit 19 of the row counter, which needs 2^20 rows).
On the placement of 56bb2b5, ``make observe`` finds no unobserved cell in front of the bank and queue address and enable pins, and 1,125 unobserved cells in all (1,265 before), all behind lane-loop pins and write-data pins.
No fault simulation was run, so the coverage gain of the observe points is not measured.
