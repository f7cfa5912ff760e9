R10 First routed database of the frozen RTL
===========================================

``make back-end`` took the frozen RTL (56bb2b5) from the clock tree of R09 through global and detailed routing to the final database and GDS.
The stages up to the shift-mode hold ran at 8 threads, and the rest at 14.

Shift-mode hold after the test clock tap and its repair was +9.3 ps with placement parasitics.
Global routing on M2 to M7 needed no overflow repair beyond its own iterations (22.9% usage, 896 mm of wire, 11 min 48 s), and then the timing on its parasitics was much worse than the clock tree stage had estimated::

   grt_unrepaired func  setup WNS  -386.4 TNS   -70521.7 (943)  hold WNS  -178.7 TNS -24958.0 (987)
       final |  9 | 1350 | 110 | 9 | 56 | +0.1% | -146.673 | -12573.6 | ... | g_lane\[1\].u_lane.u_request_gate.u_cell/ENA
   global_route func  setup WNS  -202.4 TNS   -33896.4 (764)  hold WNS  -178.7 TNS -20861.3 (863)

The worst paths show why.
On global-route wires a lane gate drives 35 fF and its first tree buffer takes 119 ps (slew 120 ps), where the placement estimate had a fraction of that, and the clock pin of ``clk`` itself sees a 145 ps slew.
The gated branches therefore drift apart by 100 to 150 ps once routed, and the gating checks of the lane gates (enable against a gate whose clock is early in the tree) fail by up to 147 ps.
Setup repair also swapped tree buffers to SLVT, which moves the tree further.

The first global-route run also repaired hold and stalled as in R06: the worst hold stayed at -156.2 ps on a scan input of lane 1 for over 1,200 iterations, with the hold TNS flat at -4.6 ns while buffers kept going in.
We stopped it, and global routing now repairs setup only; hold goes to the routed ECO, under a buffer budget.

Detailed routing converged to no violations (25,906 after the first iteration, 0 after the last, 40 minutes at 14 threads, 14.8 GB).
The first attempt then stopped in fill with ``[ERROR DPL-0050] No fillers found for RVTN``, because only LVT fillers were offered and rows take the filler of their own threshold voltage, and the whole detailed route was lost with it.
The route stage now writes its database before fill and offers the fillers of all three flavours, which a separate run on the placed database confirmed.
