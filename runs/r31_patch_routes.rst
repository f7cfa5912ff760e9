R31 Patch stages: how the changed nets get guides
=================================================

R31 ran the patch stages on R27's ECO database again (8 threads, in a scratch copy of the checkout), to mend the 90 open nets of R29.
It took four trials to find a route that leaves no net open and keeps the extracted timing that the repairs saw.
The stages now run in the order ``patch_func``, ``patch_func2``, ``patch_shift``.

Trials
------

1. The block was routed globally at the start of the session, so that the incremental global route had the router's own routes, and the repairs ran with the incremental route open.
   The signal wires were taken off before the repairs, which dropped the extracted parasitics: the port registers' mean read 433.3 ps at SS instead of 596.6 ps, and hold repair found 1,135 endpoints.
   The legalization then stopped the session::

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
       3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
       6# dpl::Opendp::updateDbInstLocations()

2. The wires stayed until the repairs had run, and a global route of the whole block after them gave every net new guides.
   No net was left open, but setup fell from -4.2 ps after the repairs to -94.2 ps (49 endpoints) after the route, hold from +10.0 to -20.2 ps (88), and 21 port registers left the window at SS.

3. The nets whose pins changed, the new nets and the nets on new, resized or moved cells (1,769) took their guides from that global route, and the other 63,829 nets got their own guides back.
   Every net was routed, hold held at +7.8 ps and every port register stayed inside the window at SS and FF, but setup read -34.2 ps (36 endpoints).
   The worst path is lane 5's ``slot_end`` to ``nibble_run``, through ``place7544``, whose net the hold repair had changed: its load went from 22.3 to 29.5 fF and the next gate from 99.9 to 145.1 ps.
   The repairs see a changed net on the placement estimate, and its new route came out longer.

4. A second functional pass on trial 3's database changed 117 nets and routed them the same way.

Figures
-------

Setup at SS and hold at FF, on each stage's own extraction::

   patch_func_before   func   setup  -31.0 (2)    hold -36.1 (35)
   patch_func          func   setup  -34.2 (36)   hold   7.8 (0)   ports SS -27.6..39.0, FF -41.7..37.2 ps
   patch_func2         func   setup  -23.3 (5)    hold   5.1 (0)   13 pins over the slew limit
   patch_shift_before  shift                      hold -35.8 (34)
   patch_shift         shift                      hold   8.1 (0)   7 pins over the slew limit

``patch_func2`` repaired to -3.0 ps, and its route cost up to 20 ps on paths through the nets it changed: ``u_results.staged_data[21]`` missed by 23.3 ps behind an HB4xp67 (117 ps) that its own hold repair had put there.
The queue's head gate enable, where R29 missed by 23.3 ps, read -3.8 ps after trial 3 with a BUFx6f beside its driver (the AOI22x1 had driven 54 um of wire at 131 ps of slew).

Changes that followed
---------------------

- Hold is repaired to 5 ps instead of 10 in the functional patches: the route moved hold by about 2 ps, and the 10 ps margin gave 681 endpoints to the first repair.
- ``patch_func2`` repairs setup to 25 ps, and its hold repair keeps 25 ps of setup slack.
- A gate whose enable still misses after its buffer may get a later clock while its registers lie up to 25 ps after the mean at SS (13 ps before), which covers the head gate (21.5 ps).

These changes were not run on R27's tree; R32 runs them on the new tree.

Sign-off
--------

R31's database (the stages as above, ``patch_func`` of trial 3 with its 10 ps hold margin) went through the final stage and a whole ``signoff`` run (5 jobs) in the scratch copy, against the pending rows of R29::

   SIGNOFF FAIL kenilworth_mor (not signed off): 24 passed; failed: clocks, record; open: slack, electrical

   fail setup/func/SS: -0.026313 ns (at least 0), u_results.release_number[1]$_SDFFE_PN0P_/QN to u_results.staged_data[21]$_DFFE_PP_/D; 5 of 26662 endpoints miss, by 0.07551 ns in all
   fail slew/func/SS: 7 pins over; worst place6792/A 0.338 ns (at most 0.32), _79113_/A 0.3261 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst _79113_/A 0.321 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row kenilworth_mor:clocks: remove the row

Hold passed in both modes at every corner, every port register and clock pin passed, and routing, LVS, parasitics, DRC, the grid and IR drop passed.
``clocks`` failed only on its stale pending row, and ``record`` on the figures of R26 in ``runs/signoff.csv``, since this run did not record.
The power check on R31's final netlist (3 threads, in the scratch copy) read stream 40.2% (6.069 of 15.086 mW, over the limit) and idle 4.1%.
``_79113_/A`` is a load of a BUFx16f that drives 25 gates over 44 fF of wire; its slew is in the wire, and slew repair on the placement estimate did not see it.
