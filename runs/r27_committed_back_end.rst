R27 Whole back end from the clock tree, with the ECO's port delay moved
=======================================================================

R27 ran the committed back end from the scan-stitched database at 8 threads with ``make``: the tree, shift-hold, global route and route stages of a3d3f8b, and the ECO of e393ad3, which delays the early port registers on the fresh global route once the leaf splits are in, instead of on the route stage's extracted wires.
Then it ran e393ad3's first shift patch; its first functional patch was stopped during its detailed route (below), and R29 carries on from R27's ECO database.

Tree to route
-------------

The stages up to the detailed route gave the figures of R23 to the digit (global route: setup -15.4 ps, TNS -16.6 ps on 2 endpoints, hold -41.7 ps; 819,496 um of wire; 0 router violations), at 8 threads where R23 ran 12.
The tree stage took 520 s, the global route 539 s and the detailed route 1,497 s.

ECO
---

The port registers were delayed on the fresh route::

   eco: port registers pass 1, 571 of them, all registers' mean 603.2 ps at SS and 387.3 at FF, 7 leaves with registers over 30 ps early at FF, earliest -69.5 ps at FF
   eco: port registers pass 3, 571 of them, all registers' mean 603.3 ps at SS and 387.4 at FF, 0 leaves with registers over 30 ps early at FF, earliest -37.8 ps at FF
   eco_repaired func  setup WNS    -0.9 TNS       -0.9 (1)  hold WNS   -20.0 TNS    -53.6 (3)
   eco          func  setup WNS   -33.8 TNS      -37.0 (2)  hold WNS   -36.1 TNS   -176.3 (35)

The global route's estimate put the register mean 27 ps later at SS than the extraction after the detailed route (603.3 against 576.7 ps in R26).
On the ECO's own extracted wires, read with a scratch script, every port register lay within 41.0 ps of the mean at SS (R26: 98.1 ps, 297 over), and 7 lay 44.5 to 51.1 ps before it at FF, the queue's ``head_fresh``, ``spare_valid``, ``queue_busy``, ``head_valid`` and ``queue_empty`` and the writer's ``skid_count[0]`` and ``writer_busy``.
The last setup repair on the global route took hold from +6.6 to -20.0 ps, and the detailed route cost 32.9 ps of setup.
The stage took 2,623 s.

Patches
-------

The first shift patch (e393ad3) repaired slew (56 buffers) and hold on scan inputs, APB registers and inputs (327 buffers), and read shift hold +8.5 ps on its own extraction, with 0 router violations after its detailed route (1,880 s).
The first functional patch moved 36 and then 14 leaves of early port registers (FF then -39.7 to +39.3 ps, SS -27.6 to +41.5 ps from the mean), but both of its setup repairs stopped at once with ``GRT-0703 No segment was found in the routing that connects to the pin position``, because the incremental global route had been started before the repairs, and it left setup at -26.9 ps. It was stopped, and the patch now starts the incremental global route after the repairs and marks each changed net for it.
