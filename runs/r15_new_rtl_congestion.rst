R15 First build of the changed RTL, stopped in global routing
==============================================================

R15 built the RTL with its four changes after the freeze (13881c3 and the fold of the bench case, 902c953) from synthesis, with the flow of a48be5a: the delay-chain swap and the trims of the free-running registers' chains now in the tree stage, and the global route stage without them.
It ran with ``make back-end THREADS=14 ECO=0`` from 08:17 and was stopped in the global route at 10:05.

Tree stage
----------

The trims ran in each of the three balance passes and brought both free-running groups near the register mean::

   ungated registers below delaybuf_316_clk: 37 at +200.8 ps from the mean, 6 links (207.2 ps) taken out
   ungated registers below delaybuf_250_clk: 35 at +96.7 ps from the mean, 3 links (97.3 ps) taken out
   ungated registers below delaybuf_322_clk: 37 at +51.1 ps from the mean, 1 links (50.5 ps) taken out
   ungated registers below delaybuf_253_clk: 35 at +18.2 ps from the mean, 1 links (36.1 ps) taken out
   ungated registers below delaybuf_323_clk: 37 at +24.7 ps from the mean, 0 links (0.0 ps) taken out
   ungated registers below delaybuf_254_clk: 35 at -9.6 ps from the mean, 0 links (0.0 ps) taken out

The first line shows what the swap costs a chain when nothing trims it, about 200 ps.
The stage's figures on placement estimates, against R13's tree stage on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - Setup WNS / TNS, func SS
     - -28.3 ps / -403.5 ps (67)
     - -0.1 ps / -0.1 ps (1)
   * - Hold WNS, func FF
     - -38.6 ps (148)
     - -55.2 ps (218)
   * - Skew at SS
     - 
     - 155.1 ps (561.3 to 716.5)
   * - Free-running groups from the mean
     - -4.1 and +49.5 ps
     - +22.5 and -11.9 ps
   * - Cells, area
     - 63,982, 9,861 um2
     - 65,646, 10,035 um2

Setup repair ended at +0.4 ps. Hold repair inserted 557 buffers (+1.0% area) and reported -103.3 ps left on a writer scan input, where the stage's own figure reads -55.2 ps at FF.
The shift-mode hold stage then left hold at +7.2 ps in both modes.

Global route
------------

The global route had not converged after 55 minutes, and its 26th extra iteration took about 3 minutes::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 26/50

A trial on the same database with ``-congestion_iterations 4 -allow_congestion`` took 2 minutes and showed where::

   M4              993891        304083           30.60%             5 /  0 / 2159
   M6              993701        398563           40.11%             5 /  0 / 3030
   Total          5666716       1454380           25.67%            14 /  6 / 5380

Of its 3,607 congestion markers, 2,716 lie between x = 240 and 260 um, across the whole height of the core.
R14's global route on R12's placement ended with M6 at 28% and M4 at 25% and no overflow.
The registers' mean places show the difference:

.. list-table::
   :header-rows: 1

   * - Unit
     - R12 placement, mean x (um)
     - R15 placement, mean x (um)
   * - Writer
     - 157.6
     - 285.1
   * - Queue
     - 139.5
     - 183.0
   * - Result stage
     - 325.7
     - 286.2
   * - Configuration
     - 98.3
     - 53.6

The stream pins may stand anywhere on the north edge, and ``place_pins`` puts them by connectivity after the first global placement, so they follow the writer: x 106 to 182 um in R12's placement and 229 to 345 um in R15's.
With the writer at 285 um, the write data of banks 0 and 1 (x about 140 to 200 um) crosses the centre of the block on M4 and M6, over the bank buses.
The plan puts the writer under the stream pins at the middle, between the two bank pairs, so the north pins are now held within 100 um of the middle (c6cc405), and R16 builds again from the floorplan.

What did not run
----------------

No detailed route, final database or sign-off run came out of R15.
