R30 Clock tree buffer sizes, tried at the tree stage
====================================================

R30 tried two changes to the tree stage on the scan-stitched database of R27, in a scratch copy of the checkout at 4 threads, and judged them at the tree stage only.
Clock power was read with OpenSTA's ``report_power`` at the slow corner on the placement estimate, with every clock net switching at the clock's rate (no activity file), so it overstates the gated branches; only the differences count.

A walk of R27's ECO database counted the tree's buffers on ``clk``: 2,063 of them are BUFx16f (569 driving only buffers, 1,452 driving registers, 41 driving gates), beside 47 BUFx16f delay links, 67 BUFx4 delay links, 263 BUFx2 and BUFx8 branch delays and 360 unloaded dummy loads.
The tree builder takes BUFx16f for its root, its levels and its leaves.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Clock group power
     - Register mean SS / FF
     - Skew SS / FF
     - Setup, hold
     - Cell area
   * - R27 (committed)
     - 7.23 mW
     - 540.7 / 340.3 ps
     - 81.5 / 78.5 ps
     - -0.5 ps, +2.3 ps
     - 9,767 um2
   * - BUFx16f delay links with a far load to BUFx8 (10 links)
     - 7.18 mW
     - 541.2 / 340.4 ps
     - 81.9 / 77.6 ps
     - -0.7 ps, +2.5 ps
     - 9,762 um2
   * - levels BUFx12 at most, root BUFx12, leaves BUFx8
     - 5.89 mW
     - 575.0 / 350.3 ps
     - 74.9 / 76.9 ps
     - +0.3 ps, -13.9 ps (7)
     - 9,583 um2

The smaller leaves and levels take 1.34 mW (18.5%) off the clock group at this activity and 184 um2 of area, for 34 ps more latency at SS and 10 ps at FF.
Neither change is in the flow: it needs a whole back end from the tree, which this session had no room for.
How much of the saving reaches the stream run depends on how much of it lies above the unit gates, which switch in both runs; below the lanes' gates, a saving lowers the workload's power more than the stream's and can raise their ratio.
