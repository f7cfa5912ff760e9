R29 R27's ECO database through the patch stages
================================================

R29 ran the patch stages of af196d0 (``patch_shift``, then ``patch_func``) on R27's ECO database, at 6 threads in a scratch copy of the checkout whose scripts were byte for byte those of af196d0.
Their databases were copied into the build after ``make`` had written the stages' stamps, so that ``make final gds`` and ``make back-end`` carried on from them without running the patches again, and the whole sign-off ran (``-j 7 --record``) beside our checks (3 threads).
``runs/signoff.csv`` was put back to R26's figures afterwards, since R26 stays the hand-off.

Patches
-------

::

   patch_shift_before shift  hold WNS  -36.1 TNS -1043.9 (69)
   patch_shift        shift  hold WNS    8.6 TNS     0.0 (0)     343 hold and 56 slew buffers, 0 router violations
   patch_func_before  func   setup WNS -49.5 TNS  -574.4 (22)  hold WNS -37.4 TNS -181.4 (34)
   patch_func: u_config.u_response_gate.u_cell delayed (enable -2.0 ps, registers 67.4 ps early at FF)
   patch_func: port registers pass 1, 34 leaves; pass 2, 15 leaves (FF then -39.6 to +37.7 ps, SS -27.2 to +39.8 ps)
   patch_func_repaired func  setup WNS -23.8 (1)  hold WNS 10.0
   patch_func         func   setup WNS -22.3 TNS   -24.6 (2)  hold WNS  8.0 TNS 0.0 (0), 0 router violations

The setup repair now ran through (48 endpoints) where R27's first functional patch stopped with GRT-0703.

Sign-off
--------

``signoff run`` ended::

   SIGNOFF FAIL kenilworth_mor (not signed off): 22 passed; failed: routing, lvs, parasitics, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - R26 (hand-off)
     - R29
   * - Setup, func SS
     - -2.1 ps (2)
     - -23.3 ps (2), ``ev_valid`` to the queue's head gate enable
   * - Hold, func SS / TT / FF
     - -19.6 / -18.9 / -21.3 ps
     - pass at every corner
   * - Hold, shift SS / TT / FF
     - -21.0 / -32.3 / -39.4 ps
     - -51.5 ps (34) / -33.0 ps (33) / -28.4 ps (34), ``u_config.response_rdata`` to ``u_apb.apb_prdata``
   * - Port registers from the mean, SS / TT / FF
     - 98.1 ps (297 over) / 48.0 ps (4) / within
     - 42.9 / 37.9 / 39.6 ps, none over 44.4 ps
   * - Clock-pin slew at TT
     - 50.9 ps
     - 55.5 ps
   * - Slew over 320 ps at SS / TT / FF
     - 120 / 1 / 9 pins
     - 36 / 9 / 9 pins, worst 371 ps
   * - IR drop
     - 1.67% (VSS)
     - 1.83% (VDD)
   * - Routing, LVS, parasitics
     - pass
     - 90 nets open
   * - DRC, grid
     - pass
     - pass

``clocks`` failed only because its pending row had nothing left to hold: every port register and clock pin passed.
Our checks passed on floorplan, four-state reset (RTL and netlist), netlist and scan shift.
The power check (3 threads) read, with the 90 open nets carrying no wire capacitance::

   run         window (cycles)  total mW  macro mW  cells mW annotated  128 en   64 en
   workload      6317-9645        56.197    41.116    15.082   100.00%   1.000   0.019
   idle          1386-21385        2.285     1.676     0.610   100.00%   0.000   0.000
   stream        1307-9730        22.904    16.841     6.063   100.00%   0.249   0.000
   idle / workload standard-cell power 0.040, within the limit 0.15
   stream / workload standard-cell power 0.402, over the limit 0.40

Diagnosis
---------

- 90 nets have no wire: the nets that the functional patch's first repairs made (its port delay buffers and the first setup repair's rebuffers, ``net13391`` to ``net13451``) came out of the incremental global route without guides, although each was marked by taking a pin off and back on, and the detailed route left them unrouted without a violation. The shift patch, whose repairs ran the same way, left none. A second route of only those nets (a global route of the whole block for their guides, the guides of every other net cleared, a detailed route) was tried on R29's database and stopped after 6 minutes with ``DRT-1231 Pin g_lane[7].u_lane.g_buffer[1].data[122]$_DFF_P_/SE does not have access point``. The patch stage now stops on a net without a wire (seen to fail on R29's functional patch database with the 90 nets and to pass on its shift patch database), and ``PATCH`` is 0 by default until this is mended.
- The shift misses are new: ``u_config.response_rdata`` to ``u_apb.apb_prdata``. The functional patch delayed the configuration's response gate for its enable, after the shift patch had run, and the shift patch had left these paths out as core-register paths, while in the functional mode they cross from ``clk`` to ``pclk``, where hold is cut. The shift patch must keep paths into the APB registers, and clock changes must come before it.
- Setup: the queue's head gate enable (``ev_valid``) missed by 27.6 ps before the patch and was not delayed, because its registers lay 21.5 ps after the mean at SS, above the rule's 13 ps; setup repair did not shorten the path.
- Slew fell from 120 to 36 pins at SS with the 10% margin, and TT and FF still have 9.
