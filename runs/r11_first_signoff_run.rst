R11 First whole sign-off run
============================

``signoff run signoff/kenilworth_mor.toml -j 12 --record`` ran on the routed database, GDS and synthesized netlist that the flow of 511c3b9 built from the frozen RTL with ``ECO=0`` (final database straight from the detailed route).
It took 30 minutes beside the flow's view and report steps and wrote ``runs/signoff.csv``.
The verdict line was::

   SIGNOFF FAIL kenilworth_mor (not signed off): 10 passed; failed: gatesim, equiv, rtl, crossings,
   placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, record;
   open: structure, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check listed as failed failed only on its own stale row in ``signoff/pending`` ("nothing fails under the pending row ...: remove the row"), since the list was written before anything had been routed.
Their items all passed: the bench on both netlists from four starts, equivalence of the routed netlist to the synthesized one and to the RTL, crossings, placement, macros, grid, routing with no violation, DRC (no class of error beyond a stock block's, on 108 of 540 windows), LVS by tracing (the kit has no deck), corners, parasitics, antennas (the kit has no rules) and power.
The pending list now holds only the real misses.
A second whole run on the same database with the configuration and pending list of dc17ffc (``-j 5``, 55 minutes beside CI) confirmed it::

   SIGNOFF OPEN kenilworth_mor (not signed off): 25 passed; open: ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Its figures matched ``runs/signoff.csv`` (record: 20 of 20 items).

The real misses, in the tool's words::

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   fail setup/func/SS: -0.25581 ns (at least 0), g_lane[6].u_lane.current_buffer[1]$_DFFE_PP_/QN to
        g_lane[6].u_lane.nibble_run[15]$_DFF_P_/D; 1010 of 26404 endpoints miss, by 46.21 ns in all
   fail hold/func/FF: -0.17441 ns (at least 0), g_lane[1].u_lane.slot_mismatch$_DFF_P_/QN to
        g_lane[1].u_lane.slot_end[0]$_DFF_P_/SI; 940 of 26398 endpoints miss, by 26.33 ns in all
   fail pulse_width/func/SS: -0.22397 ns (at least 0), g_lane[1].u_lane.slot_end[0]$_DFF_P_/CLK; 8 of 12119 endpoints miss
   fail slew/func/SS: 735 pins over; worst _78424_/B2 0.6709 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.049068 ns (at most 0.0444), u_writer.entry0_data[120]$_DFF_P_/CLK at 0.5871,
        mean 0.6362; 152 of 565 port registers over
   fail slew/func/TT: 623.61 ps (at most 60), g_lane[1].u_lane.slot_end[0]$_DFF_P_/CLK; 1107 of 12119 pins over
   fail drop/VDD: 5.7407 % (at most 2.4), 40.2 mV at g_bank[1].u_bank.u_macro (197.36, 44.064)
   fail drop/VSS: 4.5104 % (at most 2.4), 31.6 mV at clkbuf_4_6_0_g_lane[2].u_lane.clk_lane (163.026, 71.82)

The two APB byte-address bits are now under ``[[allow]]`` (every register is a 32-bit word), and a run of ``--only structure`` then passed.

Timing is the clock tree's doing.
The tree stage saw 92 ps of register skew at SS on estimated wires (R09), and the routed database has 282 ps; one leaf net of lane 1's slot branch carries 88 fF, and its far flops see 620 ps of clock slew and 208 ps of wire delay, which alone explains the worst hold, pulse-width and clock-slew items.
The setup miss sits in the lanes, whose registers are spread over up to 250 um, and hold was not repaired after routing at all in this pass.
The IR drop peaks inside the bank row, which points at the macro grid over the banks' M4 supply pins rather than the bumps, but it was not analysed further.

.. list-table::
   :header-rows: 1

   * - Figure (R11)
     - Value
   * - Setup WNS, func SS / TT / FF
     - -255.8 / -33.6 / +87.7 ps
   * - Hold WNS, func SS / TT / FF
     - -156.6 / -162.9 / -174.4 ps
   * - Hold WNS, shift SS / TT / FF
     - -187.0 / -185.5 / -183.4 ps
   * - Clock skew, latency at SS
     - 282 ps, 636 ps
   * - Power at the workload
     - 81.0 mW (62.9 mW of it the macros' stated figures, 9.5 mW clock)
   * - Static IR drop, VDD / VSS
     - 5.74% / 4.51%
   * - Cells placed, standard-cell area, utilization
     - 65,173, 9,988 um2, 57.1%
   * - Wire, vias, router violations
     - 753 mm, 802,268, 0
   * - DRC violations judged, stock markers
     - 0, 71,203

Our own checks ran on the same netlist: floorplan, four-state reset on the RTL, VT share and gating (10.6% SLVT, 99.0% of flops gated) and scan shift through all 8 chains passed.
The four-state reset check on the routed netlist failed, with ``scan_out`` bits unknown for 32 cycles after reset, because six of the eight chains end on flops without a reset.
Its first attempt could not even build, because the final netlist then held the fillers and taps, which final.tcl now leaves out.
The power ratio check built its own simulation of the routed netlist (a quarter of an hour) and then failed all three runs at cycle 27::

   BENCH FAIL s_axis_tready, ev_ready or res_valid high within two cycles of the core reset (test workload, cycle 27, 24.0 ns)
   POWER FAIL workload bench does not pass on the netlist, ...

Sign-off's own gate-level runs of the same netlist passed from four starts, so the fault is in how our check builds or starts its simulation, and no power ratio was measured on the routed netlist.
The assertion fails one cycle early after the reset is released, whatever the random start (``+verilator+rand+reset`` 0, 1 and 2 all fail at cycle 27).
A likely cause, not yet tested, is a race of the zero-delay cell models: the flops of the core reset synchronizer now hang at different depths of buffered clock tree, so in one time step the second stage can take the first stage's new value and the reset leaves a cycle early.
The placed netlist, which the check passed on before, had no clock tree.

The flow's own figures for the routed database disagree with each other.
``stage_report.tcl`` on ``route.odb`` with parasitics extracted in the same session gave setup +8.7 ps and hold -86.8 ps, while the same script on the final database with the written SPEF read back gave setup -255.8 ps and hold -174.4 ps, as sign-off did.
The cause was not found, so the in-session figure of the route stage is not used anywhere.
