R02 First placements and the scan enable tree
=============================================

The first placement of the full design (LANES = 8, the floorplan of the plan, timing-driven global placement, port buffers, ``repair_design`` and detailed placement) missed timing by far in both modes.
The reports of ``flow/scripts/report.tcl`` gave::

   func  setup slow WNS  -1270.1 ps  TNS  -289024.9 ps  failing endpoints 1892
   func  setup slow clock clk   slack  -1270.1 ps  u_clock_reset.u_core_sync.q$_DFF_P_/QN -> g_lane[1].u_lane.u_rdata_gate.u_cell/SE
   shift setup slow WNS -143885.2 ps  TNS -1500808694.6 ps  failing endpoints 12640
   shift setup slow clock clk   slack -143885.2 ps  scan_en -> u_results.g_entry[28].data[18]$_DFF_P_/SE

Both nets drive the test enable of every clock gate and the scan enable of every flop.
``repair_design`` leaves alone a net that the functional constraints hold constant, so ``scan_en`` (12,000 loads) was never buffered, and its slow edge reached the clock-gate enables through ``gate_open``.
The placement stage now releases the case analysis on ``scan_en`` before ``repair_design``, which built a tree of 231 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - func setup WNS at SS
     - func failing endpoints
     - shift setup WNS at SS
   * - before (first placement)
     - -1,270 ps
     - 1,892
     - -143,885 ps
   * - after (scan enable tree)
     - -178 ps
     - 435
     - +3,209 ps

The remaining misses were in the lane loops of the outer lanes (lane 7: table read data to ``step_nibble``, -178 ps, and the table address loop, -137 ps).
An analysis of the placed database showed why: each lane's flops sit near the middle of the die, away from its own table.

.. list-table::
   :header-rows: 1

   * - Lane
     - Table x (um)
     - Median flop x (um)
   * - 0
     - 17
     - 164
   * - 3
     - 125
     - 181
   * - 4
     - 302
     - 225
   * - 7
     - 409
     - 227

The placer pulls the lanes toward the four bank buses and the queue at the centre.
The lane restructure of commit 1ec4c82 (accept as the last pick) and lane regions in placement (R03) followed from this.
Hold at FF was -10 ps on 205 endpoints before the clock tree, all into macro data pins, which the clock plan covers.
