R19 The ECO stage on R18's routed database
==========================================

R18's routed database missed setup by 50.0 ps, hold by 92.8 ps, the clock-pin slew limit by up to 268 ps and the port register window at FF, and no ECO had ever completed.
R19 runs the ECO stage on it twice, from the same ``route.odb``, at 12 threads.
The RTL is 902c953's and every stage up to the detailed route is R18's.

What the routed wires showed
----------------------------

The ECO's own timing of R18's extracted wires agrees with the sign-off run to the picosecond::

   eco_before   func  setup WNS   -50.0 TNS    -5540.9 (437)  hold WNS   -92.8 TNS  -2344.6 (265)  cells 63516, 9950 um2

Three causes were read from the database:

- Clock leaves. 364 register clock pins were over 60 ps at SS, on 95 nets. The worst, the leaf of the result stage's entry 21, is driven from (187.3, 47.4) um to registers between x = 228 and 266 um near the south edge, so 328 ps of slew. Its buffer also drives a dummy load of the tree builder beside it, so the tree stage's leaf repair, which takes only nets whose every load is a register, had left it alone.
- Port registers. The sign-off command measures the registers on port paths against the mean clock arrival of all registers. At SS the stream skid's registers sit 5 to 25 ps early, but at FF 45 to 53 ps (mean 419.9 ps, ``entry0_data`` 372 to 375 ps, ``queue_empty`` 347 ps). Their branch hangs on ``clk`` ahead of the root gate with a chain of delay buffers and little wire, so it speeds up more at the fast corner than the gated branches do.
- Setup. The worst paths are weak cells on long routed nets, such as an ``INVx1`` driving 21 fF of bank bus (384 ps) and the release number's fanout to lane 7.

First ECO run (e88f43d)
-----------------------

The stage splits every clock net with a register over 50 ps at SS, giving each cluster of registers more than 15 um from the driver a ``BUFx12`` of its own, delays the port registers that FF finds more than 30 ps early, pass by pass, with a ``BUFx2`` in front of each leaf's early registers, and then repairs slew, setup (15 ps margin) and hold (8 ps margin) on the extracted wires.
A placement estimate is made before the extracted parasitics are read, so that the nets that the repairs change are estimated rather than left without wires; the extracted figures read back unchanged over it.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS, func SS (ps)
     - Hold WNS / TNS, func FF (ps)
     - Clock pins over 60 ps at SS (worst)
     - Cells
   * - Before
     - -50.0 / -5,541 (437)
     - -92.8 / -2,345 (265)
     - 364 (328.4 ps)
     - 63,516
   * - 152 leaf buffers on 95 nets
     - -48.9 / -5,614 (435)
     - -53.5 / -3,191 (339)
     - 22 (108.2 ps)
     - 63,668
   * - 76 port delay buffers in 5 passes (earliest port register -73.5 to -34.5 ps at FF)
     - -63.0 / -5,690 (427)
     - -53.5 / -3,051 (315)
     - 
     - 63,744
   * - Slew repair (133 nets, 73 buffers)
     - -63.0 / -5,096 (401)
     - -53.5 / -3,082 (318)
     - 
     - 63,817
   * - Setup repair (85 buffers, 311 cells resized)
     - +15.3 / 0
     - -53.5 / -3,082 (318)
     - 
     - 63,903
   * - Hold repair
     - +1.6 / 0
     - +0.7 / 0
     - 
     - 64,901
   * - After the new global and detailed route
     - -170.0 / -38,961 (952)
     - -65.7 / -4,779 (332)
     - 145 pins (145.8 ps)
     - 64,901

The global route of the edited block came out clean and the detailed route reached no violations in its twelfth iteration (97 minutes for the stage)::

   Total          6185327       1386110           22.41%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

But the timing that the repairs had reached did not survive the new routes.
Of the nets present in both databases, 487 gained more than 5 fF of wire and 547 lost as much, and the worst path ran through an ``OA22x2`` whose one load, 100 um away in both databases, now hangs on 43.6 fF (174 ps, then 223 ps of wire to the next gate).
No cell had moved more than 3.9 um.
The new global route simply takes other detours than the route stage's, and the repairs had seen only the old ones.
Routing only the changed nets beside the old wires is not an option with this router (R13).

Second ECO run (323d919)
------------------------

The clock and slew fixes stay on the extracted wires, where they worked, and setup and hold move to the parasitics of the new global route, as in the global route stage.
On those parasitics the fresh route read setup -123.7 ps (221 endpoints) and hold -73.3 ps (599) before any repair.
A first try (not committed) repaired setup with a 50 ps margin and then hold, legalizing each: setup came back to -14.4 ps, and legalizing the hold cells took it to -200.1 ps on 34 endpoints, so it was stopped at the start of its detailed route.
The stage now runs two setup rounds, then hold, then a last setup round with a 20 ps margin:

.. list-table::
   :header-rows: 1

   * - Step, global route parasitics
     - Setup WNS / TNS, func SS (ps)
     - Hold WNS / TNS, func FF (ps)
     - Cells
   * - New global route, before repair
     - -123.7 / -6,171 (221)
     - -73.3 / -7,848 (599)
     - 63,817
   * - Setup repair, 50 ps margin, legalized
     - -14.4 / -14.4 (1)
     - -73.3 / -8,057 (611)
     - 64,039
   * - Second setup round
     - +23.3 / 0
     - -73.3 / -8,058 (610)
     - 64,074
   * - Hold repair, legalized
     - -134.8 / -656 (11)
     - -32.0 / -1,211 (69)
     - 65,118
   * - Last setup round, 20 ps margin
     - +20.8 / 0
     - -32.0 / -1,237 (72)
     - 65,116

The hold repair stopped short of its margin (``RSZ-0064``), and legalizing its thousand cells in the crowded centre undid part of it and broke setup on a few paths, which the last round repaired.

The incremental routes stayed free of overflow, and the detailed route reached no violations in its ninth iteration (32,264, 6,494, 5,314, 440, 93, 35, 30, 30, 0), 115 minutes for the whole stage at 12 threads.
On its own extracted wires the stage then read::

   eco          func  setup WNS   -34.8 TNS     -255.9 (28)  hold WNS   -25.0 TNS   -932.7 (102)  cells 65116, 10146 um2
   eco: clock pins up to 134.4 ps, 142 over 60 ps

.. list-table::
   :header-rows: 1

   * - Extracted wires, func
     - R18 route stage
     - R19 first ECO run
     - R19 second ECO run
   * - Setup WNS / TNS at SS (ps)
     - -50.0 / -5,541 (437)
     - -170.0 / -38,961 (952)
     - -34.8 / -256 (28)
   * - Hold WNS / TNS at FF (ps)
     - -92.8 / -2,345 (265)
     - -65.7 / -4,779 (332)
     - -25.0 / -933 (102)
   * - Register clock pins over 60 ps at SS (worst)
     - 364 (328.4 ps)
     - 145 (145.8 ps)
     - 142 (134.4 ps)
   * - Cells, area
     - 63,516, 9,950 um2
     - 64,901, 10,119 um2
     - 65,116, 10,146 um2

The global route still loses about 55 ps of setup to the detailed route (+20.8 to -34.8 ps) while hold improves by 7 ps, and the clock leaves that the split had brought under 60 ps partly grew again on the new routes.

Sign-off of the second run
--------------------------

``signoff run`` on the second run's final database (``-j 8``, 49 minutes) ended::

   SIGNOFF FAIL kenilworth_mor (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

The timing moved as the stage's own figures said, but the database is not clean, although the detailed route had ended with no violations:

.. list-table::
   :header-rows: 1

   * - Check
     - R18 (route stage, ``ECO=0``)
     - R19 second ECO run
   * - Setup, func SS
     - -50.0 ps, 437 endpoints
     - -34.8 ps, 28 endpoints (lane enable to the configuration's read word)
   * - Hold, func FF / shift FF
     - -92.8 ps (266) / -92.8 ps (293)
     - -25.0 ps (117, bank write data) / -38.2 ps (182)
   * - Hold, func SS
     - -75.7 ps (41)
     - -36.3 ps (10, ``scan_in[1]``)
   * - Clock-pin slew at TT
     - 323.6 ps, 309 pins over
     - 106.5 ps, 21 pins over
   * - Port registers from the mean, SS / TT / FF
     - within / 56.4 ps (1) / 72.5 ps (172)
     - 66.3 ps (12) / 56.9 ps (33) / 66.3 ps (433)
   * - Slew over 320 ps at SS
     - 549 pins, worst 549 ps
     - 614 pins, worst 610 ps
   * - Routing rules
     - 0
     - 36,075, mostly M2 minimum area (20,989) and M3 corner spacing (6,150)
   * - DRC on the GDS
     - 0
     - 29,215 (V1 enclosure by M2 25,754, M3 corner spacing 2,928), and 6 database wires missing from the GDS
   * - IR drop, VDD
     - 1.49%
     - 1.54%

Why the ECO's database breaks the routing rules that its own detailed route met has not been found: the router's settings and guide counts in its log match the route stage's, and the steps after it (fill, supplies, extraction) are the route stage's too.
The port registers, which the stage had brought within 35 ps at FF on the route stage's wires, moved again with the new clock routes, and the mean with them.
Since the ECO's database is not clean, the best routed database stays R18's, and the back end now builds the final database from the detailed route unless ``ECO=1`` is given.

Power of R18's routed netlist
-----------------------------

Our power check ran on R18's final netlist and parasitics beside the ECO, twice with the same figures (the second kept the activity files)::

   run         window (cycles)  total mW  macro mW  cells mW annotated  128 en   64 en
   workload      6317-9645        57.228    41.116    16.112   100.00%   1.000   0.019
   idle          1386-21385        2.471     1.676     0.796   100.00%   0.000   0.000
   stream        1307-9730        23.928    16.841     7.087   100.00%   0.249   0.000
   idle / workload standard-cell power 0.049, within the limit 0.15
   stream / workload standard-cell power 0.440, over the limit 0.40

Summed by instance on the same activity at TT, the clock tree takes most of the stream run's cell power:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Stream (mW)
     - Workload (mW)
   * - Tree buffers (``clkbuf_*``)
     - 2,135
     - 2.015
     - 5.501
   * - The tree builder's delay chains (``delaybuf_*``, 80 BUFx16f and 126 BUFx4)
     - 206
     - 1.685
     - 1.688
   * - Branch delay buffers of the balance passes
     - 250
     - 0.435
     - 0.451
   * - Clock gates
     - 231
     - 0.126
     - 0.218
   * - The writer's flops
     - 698
     - 0.840
     - 0.973
   * - All other logic and flops
     - 
     - 1.99
     - 7.28

The delay chains run whenever the root gate is open, so they cost the same in both runs.
Without them the ratio would be 5.40 / 14.42 mW, or 37.4%; halving their power would leave it at 40.9%.
They pad the branches that reach their registers early (the skids on ``clk``, the ungated flags on ``clk_root``, the macros) up to a mean register arrival of about 655 ps at SS.
So the stream target needs a shallower tree, with less latency to pad, rather than smaller cells in the chains alone, and that is work for the clock tree stage.
