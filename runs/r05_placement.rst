R05 Placement of the restructured lane
======================================

The flow ran from synthesis through detailed placement on commit 1ea53ac (restructured lane, root gate without core reset on its test pin, resets without input delays), with 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02 (cd4349d)
     - R05 (1ea53ac)
   * - Cells after synthesis
     - 55,274
     - 57,540
   * - SLVT after synthesis
     - 20.2%
     - 17.0%
   * - Placed cells, standard-cell area
     - 62,769, 8,812 um2
     - 65,313, 9,003 um2
   * - Utilization with macros
     - 54.6%
     - 54.6%
   * - func setup WNS at SS (ideal clocks)
     - -86.0 ps, 70 endpoints
     - -35.8 ps, 23 endpoints
   * - func hold WNS at FF (ideal clocks)
     - -10.0 ps
     - -10.3 ps
   * - shift setup WNS at SS
     - +2,470 ps
     - +3,200 ps
   * - Global-route estimate overflow
     - 0
     - 0

From ``reports/timing_summary.txt``::

   func  setup slow WNS    -35.8 ps  TNS     -511.8 ps  failing endpoints 23
   func  setup slow clock clk       slack    -35.8 ps  g_lane[6].u_lane.current_buffer[1]$_DFFE_PP_/QN -> g_lane[6].u_lane.nibble_run[5]$_DFF_P_/D
   func  hold  fast clock clk       slack    -10.3 ps  u_config.g_data[2].word[14]$_SDFFE_PN0P_/QN -> g_lane[2].u_lane.u_table.u_macro/wd_in[78]

No path from a table's read data is among the worst any more.
The worst paths run between a lane's buffer-role flops and its next-nibble flops, which the placer has spread between the centre (row buffers) and the table, and no timing repair has run yet at this stage.
The hold misses all end on macro data pins and are left to the clock plan, which clocks the macros early.
