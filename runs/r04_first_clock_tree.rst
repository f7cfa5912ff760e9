R04 First clock tree and the three endpoints after it
=====================================================

The back-end stages ran for the first time on the placement of R02 (its lane RTL was an intermediate state between commits cd4349d and 1ec4c82, so the figures are a trial).
Scan stitching made 8 chains of 1,495 or 1,496 flops.
The clock tree stage placed the root gate under the ``clk`` pin, upsized the 226 clock gates from ICGx1 RVT to ICGx4 LVT, hung the macros' clock pins on an earlier net, re-read the constraints and repaired setup and hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Mean register insertion delay
     - 545 ps
     - 342 ps
   * - Register skew
     - 156 ps
     - 103 ps
   * - Bank clock lead over the register mean
     - 56 to 62 ps
     - 36 to 40 ps
   * - Lane table clock lead
     - -38 to +36 ps
     - -47 to +11 ps

Upsizing the clock gates took the mean insertion delay from 765 to 545 ps and the skew from 368 to 156 ps.
Stitching the chains one clock gate at a time inside each slice, instead of by location alone, cut the hold endpoints after the tree from 7,599 to 1,695.

After the tree, func setup at SS was -109.9 ps with a TNS of -240 ps over three endpoints, and hold at FF was +6.1 ps.
In ``shift``, hold at FF was -291.6 ps on 164 endpoints, because the APB half was clocked 229 ps after the core through the test clock mux.
Moving the mux's ``clk`` input to an earlier net of the tree brought the two within 12 ps, and 312 hold buffers then closed shift hold (+10.0 ps).

The three setup endpoints each had a plain cause:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
     - Fix
   * - ``scan_in[0]`` to the first APB flop
     - -109.9 ps
     - the chain started in the APB group far from the west pins
     - chains start on a core flop (``stitch.tcl``)
   * - ``rst_n`` to its synchronizer
     - about -92 ps
     - its input delay counted from the registers' mean clock arrival, 574 ps after the edge
     - the asynchronous resets keep only their maximum delay (commit 1ea53ac)
   * - core reset to the root gate's test pin
     - -38.2 ps
     - the core reset tree, launched after the insertion delay, reached the gate at the clock root
     - reset opens the root gate through ``root_enable`` a cycle later, and only ``scan_en`` drives its test pin (commit 1ea53ac)

No lane path failed after the repair, although the lanes' flops still sit toward the centre (R03).
The global route of this trial was stopped, since its RTL was not committed.
