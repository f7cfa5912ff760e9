R07 The project's own checks on good and bad inputs
===================================================

Each of our own check scripts was run on the design and once on a deliberately bad input, to see that it fails.
None of the bad inputs is kept in the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input and result
     - Bad input
     - Result on the bad input
   * - ``checks/reset_xcheck.sh``
     - RTL and the synthesized netlist: ``XCHECK PASS``
     - all RTL in one file with the reset of the result skid's valid bit removed
     - ``unknown control output 11x00 at cycle 29 after reset`` and ``XCHECK FAIL 32``, exit 1
   * - ``checks/netlist_stats.py``
     - synthesized netlist: 13.5% SLVT, 99.0% of flops gated, ``NETLIST PASS``
     - the same netlist with every flop clocked from ``clk`` and every second RVT cell renamed to SLVT
     - ``NETLIST FAIL SLVT 44.05% > 25.0%; gated flops 0.00% < 90.0%``, exit 1
   * - ``checks/scan_shift.sh``
     - stitched netlist of 1ea53ac: 8 chains, 0 wrong bits, ``SCAN PASS``
     - the same netlist with the SI pins of chain 2 stage 100 and chain 5 stage 700 swapped
     - trace and shift both fail on chains 2 and 5 (499 and 808 wrong bits), ``SCAN FAIL chain 2, chain 5``, exit 1
   * - ``checks/power_ratio.py``
     - placed netlist: idle 1.8% and stream 22.1% of the workload, ``POWER PASS``
     - the workload's window moved onto its table-loading phase, before traffic
     - ``POWER FAIL idle at 0.721 of full load, limit 0.15; stream at 6.622 of full load, limit 0.40``, exit 1
   * - ``flow/check_floorplan.tcl``
     - floorplan and placed databases: all 12 checks pass
     - a copy with one bank macro turned R180 and one back-gap blockage removed
     - 3 checks failed, exit 1

The power check has not yet run on a routed netlist with extracted parasitics, and the scan check has not yet run on a final netlist, since neither exists at this commit.
