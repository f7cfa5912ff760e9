R17 North pins fixed before placement
=====================================

R16 held the stream and event pins in a window at the middle of the north edge, but ``place_pins`` still put them by connectivity after a first global placement made without them, so they kept to the east end of the window with the writer under them.
R17 fixes the 202 north pins in the floorplan, before any placement, eight M5 tracks apart: the stream pins run west from ``clk`` and ``rst_n`` at the middle, and the event pins east of them (733aa6c).
The first global placement now sees them.
The build machine had been replaced, so R17 ran from synthesis, at 14 threads to placement and 8 threads after it.

Placement
---------

Each try was judged after placement from the mean place of each unit's registers and a global route of four congestion iterations (``-allow_congestion``) on the placed database:

.. list-table::
   :header-rows: 1

   * - Build
     - Stream pins, x (um)
     - Writer registers, mean x (um)
     - M4 overflow
     - M6 overflow
     - Total overflow
   * - R16 (de5000c)
     - 229 to 253
     - 259.1
     - 199
     - 757
     - 1,019
   * - R17, 733aa6c
     - 167 to 222
     - 193.9
     - 174
     - 412
     - 635
   * - R17 try, stream pins split about the middle, event pins west
     - 195 to 251
     - 210.2
     - 152
     - 605
     - 789
   * - R17 try, 733aa6c with placement density 0.50
     - 167 to 222
     - 181.4
     - 198
     - 726
     - 998

The two tries were built beside the main run and dropped.
Spreading the cells lengthened the wires (M6 usage 35.2% against 34.1%) and raised the overflow, so the density stays at 0.62.
On 733aa6c's placed database the same trial route with 40 iterations left 14 overflow, all of it in one column of gcells at x = 196.7 um in the north band, above bank 1 where the writer and the dispatcher sit, and two at the west edge of bank 2::

   M4              993891        256023           25.76%             1 /  0 /  8
   M6              993701        306244           30.82%             1 /  0 /  3
   Total          5666835       1229402           21.69%             3 /  0 / 14

Tree stage
----------

The first tree stage stopped in hold repair::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'place8152/Y'.

The worst hold path (-440.2 ps before repair) ran from the core reset synchronizer to the test enable of the queue's observe gate, whose clock pin sat at 847 ps behind a chain of 30 delay buffers.
The tree builder gives a gate that is shut in ``func`` a long chain, since it sees no registers behind it, and the stage takes that chain out again.
Here one chain fed both the queue's and bank 0's observe gates, so the walk, which stopped at any net with two loads, left it.
The repair buffer ``place8152`` drove only enables of gates, which the stage had marked ``dont_touch`` with the rest of the tree, and the resizer found nothing it could buffer.
The stage now leaves the gates free, as the global route stage already did, and takes a chain link out while every load below it is a shut gate (4fdf78f).

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17, first stage
     - R17 (4fdf78f)
   * - Setup WNS / TNS, func SS
     - -5.7 ps / -7.5 ps (3)
     - -0.3 ps / -0.3 ps (1)
     - -0.3 ps / -0.3 ps (1)
   * - Hold WNS, func FF
     - -85.8 ps (107)
     - -240.7 ps (216)
     - -46.7 ps (212)
   * - Skew at SS
     - 197.0 ps
     - 
     - 193.1 ps (585.4 to 778.6)
   * - Cells, area
     - 65,503, 10,045 um2
     - 64,476, 9,954 um2
     - 64,411, 9,947 um2

The first R17 stage's figures are those it printed before the error.
Hold repair inserted 2,711 buffers and could not reach its 10 ps margin everywhere.
The shift-mode hold stage then read +6.6 ps of hold in ``shift``.

Global route
------------

The global route stage ran all 50 extra iterations (14:38 to 16:29) and then stopped on its own report path::

   [INFO GRT-0102] Start extra iteration 50/50
   [ERROR ODB-0269] Unable to open $report_dir/global_route_congestion.rpt to write markers

The router writes markers only where overflow is left, so the route did not converge, and the count was never printed.
``tee`` takes its command without substitution, so a command in braces passed ``$report_dir`` as it stood; the stage and the placed congestion report now build the command as a list.
A copy of the stage with ``-congestion_iterations 25 -allow_congestion``, started beside it at 15:42 as a fallback, stopped on the same line.

Derating of M6
--------------

Two more placements with the north pins moved west, so that the writer sat nearer bank 0 and 1's channel as in R12, were no better:

.. list-table::
   :header-rows: 1

   * - Placement
     - Stream pins, x (um)
     - Writer registers, mean x (um)
     - Total overflow, four iterations
   * - 733aa6c
     - 167 to 222
     - 193.9
     - 635
   * - Event pins next to ``clk``, stream pins west of them
     - 145 to 200
     - 178.6
     - 735
   * - The same, 20 um further west
     - 125 to 180
     - 165.9
     - 998

Over the macros M1 to M4 are blocked and M6 is the only horizontal layer, with the macro grid's straps every 10.8 um.
The 512 bank bus wires, the write data of the two banks on the far side of the writer, the event slot bus and the configuration bus to the far lanes all cross the central macros on it, and 412 of the 635 overflow was there.
The global route stage derated M4 to M7 by 0.15 alike, a margin that is meant for pin access and detours, and M6 over a macro has no pin to reach.
The same trial on 733aa6c's placement with M6 alone derated 0.05:

.. list-table::
   :header-rows: 1

   * - Derating
     - M4 overflow
     - M6 overflow, usage
     - Total overflow
   * - M4 to M7 0.15
     - 174
     - 412, 34.1%
     - 635
   * - M6 0.05, others as before
     - 1
     - 46, 31.8%
     - 49
   * - M6 0.05, M4 0.10
     - 7
     - 28, 31.5%
     - 36

M6 is derated 0.05 from then on, in the global route stage and in the ECO's global route, and M4 keeps 0.15, since M4 reaches pins in the channels and the band.
The global route stage restarted with it from the tree stage's database at 16:55.

After the tree
--------------

The restarted global route was slow again (18 extra iterations by 17:16), so the same four-iteration trial was run on the stitched database, on the database after the tree and the shift-mode hold stage, and on that one again with every hold buffer taken out and its loads joined back to its input net:

.. list-table::
   :header-rows: 1

   * - Database (M6 derated 0.05)
     - M4 overflow
     - M6 overflow
     - Total overflow
     - Over bank 1 and the queue (x 180 to 220 um, below the band)
   * - Placed
     - 1
     - 46
     - 49
     - 
   * - Scan chains stitched
     - 25
     - 122
     - 157
     - 
   * - After the tree and both hold repairs
     - 449
     - 1,083
     - 1,632
     - 1,037
   * - The same without its 3,662 hold buffers
     - 123
     - 492
     - 657
     - 358

The two hold repairs inserted 3,662 buffers (2,711 in the tree stage, the rest in the shift-mode stage), 2,179 of them between x = 160 and 240 um, and their nets account for about 1,000 of the overflow.
Following each buffer to the register or macro pin at the end of its chain, 1,132 of them end on scan inputs (``SI``, a ``shift`` path): 482 in the result stage, 460 in the lanes, 88 in the crossbar and 102 elsewhere.
Of the chains that end on logic rather than straight on a register, the largest groups lead to:

.. list-table::
   :header-rows: 1

   * - Register or pin behind the logic
     - Chains
   * - the writer's ``write_data`` register, from the ungated skid
     - 502
   * - the writer's second skid entry, ``entry1_data``
     - 128
   * - table write data of the lanes
     - 94
   * - the configuration's read-back word and the APB request registers
     - 150

The skid registers sit outside the root gate, on the ungated trunk whose delay chains the tree stage trims, and they launch early into the writer's data register behind the root gate.
On the tree stage's database at FF, ``u_writer.entry1_data[5]`` is clocked at 344.9 ps through 14 delay buffers and its own gate, and ``u_writer.write_data[5]`` at 415.9 ps through the root gate and the writer's row gate, against a register mean of 396.0 ps, and the 64 ps path between them, with one hold buffer already in it, misses hold by 7.6 ps.
Scan chains are stitched by placement, so neighbours on a chain can hang on branches up to the tree's skew apart (193.1 ps at SS, 130.2 ps at FF).
The scan wiring (68,415 um) adds about 110, and the tree stage's own work about 500 more.
That part does not come from the tree's layers: with clock nets allowed on M2 to M7 the database without hold buffers read 684 instead of 657.
It has not been split further between the tree's wires, its 3,700 cells and the legalization moves around them.
Over bank 1 and the queue there is no pin for 35.6 um (bank 1's pins face west, the queue's east), so everything that crosses the centre there has M6 alone.

``signoff run --early`` on R17's placed database passed lock, placement, constrained, exceptions and sdc (5 passed, the rest not run, as in an early run).

What did not run
----------------

The restarted global route ended at 18:33 after all 50 extra iterations with 563 overflow, and the stage stopped::

   M4              993891        294929           29.67%             4 /  0 / 108
   M6             1132172        378740           33.45%             3 /  0 / 384
   Total          5805107       1458134           25.12%            13 /  2 / 563
   [ERROR GRT-0116] Global routing finished with congestion.

No R17 database has been routed in detail or signed off.
Ways to need fewer hold buffers (a scan order that follows the tree's branches after it is built, the skid's gates on the writer's branch) have not been tried.
