R16 North pins held at the middle
=================================

R15's global route overflowed at the centre after the first global placement had put the writer east of the middle and the stream pins had followed it.
R16 rebuilds the same RTL from the floorplan with the stream and event pins held in a window at the middle of the north edge, at 14 threads with ``ECO=0``.
The window took three tries, each judged after global placement from the mean place of each unit's registers and the pins' span:

.. list-table::
   :header-rows: 1

   * - Build
     - North pin window
     - Stream pins, x (um)
     - Writer registers, mean x (um)
   * - R12 (frozen RTL)
     - whole edge
     - 106 to 182
     - 157.6
   * - R15
     - whole edge
     - 229 to 345
     - 285.1
   * - R16, c6cc405
     - middle +-100 um
     - 229 to 323
     - 286.8
   * - R16, 12a1bfa
     - middle +-60 um
     - 229 to 283
     - 276.0
   * - R16, de5000c
     - middle +-30 um
     - 229 to 253
     - 259.1

The middle is at x = 222.8 um, between the queue (207.7 to 224.4 um) and the centre channel.
The pins keep to the east end of each window, since ``place_pins`` puts them by connectivity after a first global placement that places the writer without them, and the second placement then keeps the writer near its pins.

A global route of four congestion iterations (``-allow_congestion``), on the placed database of de5000c without its clock tree, compared with the same route on R12's database after its tree:

.. list-table::
   :header-rows: 1

   * - Database
     - M4 overflow
     - M6 overflow, usage
     - Total overflow
   * - R12, after the tree stage
     - 83
     - 256, 31.7%
     - 389
   * - R15, after the tree stage
     - 2,159
     - 3,030, 40.1%
     - 5,380
   * - R16 (de5000c), placed
     - 199
     - 757, 35.8%
     - 1,019

R12's database then routed with no overflow after 16 extra iterations in its stage.
R16 has about a fifth of R15's overflow and 2.6 times R12's, so its global route is left to run.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - Setup WNS / TNS, func SS
     - -0.1 ps / -0.1 ps (1)
     - -5.7 ps / -7.5 ps (3)
   * - Hold WNS, func FF
     - -55.2 ps (218)
     - -85.8 ps (107)
   * - Skew at SS
     - 155.1 ps
     - 197.0 ps (557.4 to 754.4)
   * - Free-running groups from the mean
     - +22.5 and -11.9 ps
     - +2.3 and +10.3 ps
   * - Cells, area
     - 65,646, 10,035 um2
     - 65,503, 10,045 um2

The shift-mode hold stage then left hold at +10.0 ps in both modes.
The skew grew by 42 ps, and the latest registers (754 ps) were not looked into.

What did not run
----------------

At the time of this record R16 was in its global route; its detailed route and any sign-off run are still to come.
Placing the north pins before the first global placement, so that the writer follows them instead of the reverse, has not been tried.
