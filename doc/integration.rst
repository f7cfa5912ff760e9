Integration notes
=================

Kenilworth-MOR is delivered as one hard block for each 100G port.
This page lists what the chip needs to know to place it, feed it and close timing to it.
Figures that come from a run name it, and the README's table gives the state of sign-off.

Views
-----

``make views`` writes the hand-off set under ``build/flow/final``: the GDS, the LEF abstract, a Liberty view for each corner, the netlist, the SPEF and the SDC of each mode.
The Liberty views are written one corner to a session, from an SDC without port drivers, so that the fast view carries the fast clock-to-output.

Placement and pins
------------------

The block is a 4:1 strip with its long edges north and south.
The stream, event, clock and reset pins are on the north edge (clock and reset at its middle), the result pins on the south edge at its middle, and the APB and test pins on the west edge.
The north pins are at fixed places, 0.384 um apart on M5: the stream pins from x = 167.0 to 221.9 um and the event pins from 223.8 to 245.7 um, measured from the die's west edge, with ``clk`` at 222.8 um and ``rst_n`` beside it.
The other pins are placed by connectivity within their edges, so the LEF abstract gives their places for each build.
The block should sit with its north edge toward the forward matcher and its south edge toward the verdict stage, so that the 355 ps input and 400 ps output budgets hold on short wires.

Signals use M1 to M7 inside the block.
M8 and M9 carry power only, so the chip may route over the block on M8 and M9 only where its own grid leaves tracks.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``pclk`` at 100 MHz, and the two are asynchronous.
Both resets are asynchronous and are synchronized inside the block, so they need no timing at the chip level beyond the one-period bound in the block's own constraints.
A core reset alone keeps the lane tables, so a chip-level soft reset need not reload them.
The reset controller must hold ``rst_n`` low for at least three ``clk`` cycles, and high for at least 10 ``pclk`` cycles before it falls again.
Software should wait 10 ``pclk`` cycles after ``rst_n`` rises before its first access, since an earlier one can be refused with ``PSLVERR``.

The block's port budgets count from the mean clock arrival at its port registers.
The chip's clock tree should deliver ``clk`` to the block pin with the latency that the neighbours' registers see, less the block's own insertion delay as the Liberty view gives it.

Power
-----

The block has one supply pair, VDD and VSS, on its M9 straps.
The bumps above it stand on a 50 um grid, alternating VDD and VSS.
The static drop limit of the specification is 3% at 1.25 times full-load power, which is 2.4% at the workload's power.
In a hierarchy that limit is shared between the levels, since their drops add, so the chip must leave the block's measured share out of its own budget.

Test
----

The block has 8 scan chains between ``scan_in`` and ``scan_out``, each of which inverts once a flop.
``test_mode`` must be held high through a test session, since it moves the APB domain onto ``clk``, and ``scan_en`` selects shift.
