R01 Trial synthesis and the lane count
======================================

The first synthesis of the full RTL ran in the flow's synthesis stage with our settings (LVT first, then RVT and SLVT, adders left to ABC, ``DFFHQx4`` excluded), at ``LANES`` = 8, on commit 6086050 with the flow tag width corrected to 14 bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 8
     - ``LANES`` = 9
   * - Cells
     - 56,086
     - about 61,000 (estimate)
   * - Standard-cell area
     - 7,630 um2
     - about 8,300 um2 (estimate)
   * - Flops
     - 12,031
     - about 12,900 (estimate)
   * - Macros
     - 13
     - 14

Lines from the synthesis statistics::

       56086 2.48E+04 cells
       12031 ... DFFHQNx1_ASAP7_75t_L
         225 ... ICGx1_ASAP7_75t_R
   Chip area for module '\kenilworth_mor': 24829.778900

The 9-lane figures are not measured.
The queue's ring layout is written for 8 groups, so a 9-lane build does not elaborate, and we scaled the count by one lane's share instead.
A separate mapping of ``mor_lane`` alone gave about 3,400 to 4,200 cells against 44,000 for the whole block in the same mapping, so a ninth lane adds about 8.6%.

The planned size is about 48,000 cells.
Eight lanes come nearer it (17% over) than nine (about 27% over), and throughput needs at least eight, so ``LANES`` stays at 8.
The count is over the plan's estimate mainly in the lanes (about 3,700 cells each against 2,800 planned), where the four 128-bit row buffers and the 4-to-1 bank bus select take about half of the cells, and in the crossbar's 1,024 segment-start marks, which the plan did not have.
No function was cut or added to move the count.

The netlist check gives 13.5% SLVT cells and 99.0% of flops behind a clock gate (95.1% behind a gate below the root gate).
