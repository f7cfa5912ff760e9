Kenilworth-MOR design plan
==========================

Kenilworth-MOR is the match-offset resolver of one 100G port of an intrusion-prevention processor.
A forward multi-pattern automaton upstream reports the end offset and rule of each match, and we find where the match starts by rescanning the buffered bytes backward with a reverse automaton for the rule's group.
The block is one flat level in ASAP7, clocked at 1.125 GHz (888 ps), with 13 SRAM macros and about 48,000 standard cells.
What is seen at the ports and registers is specified in the interface document, and this plan covers how the block does it.

Data flow
---------

Stream rows of 16 bytes enter the history writer, which stores row ``r`` in bank ``r[1:0]`` at address ``r[9:2]``, so the four 256x128 banks hold the last 1,024 rows (16 KB).
Events enter the pending-match queue, which keeps one ring of 32 words for each rule group in a 256x64 macro and fills each lane's next-event slot.
Each lane asks for the rows that its scan needs, the bank arbiter grants one read a bank a cycle, and the read crossbar carries the row on one of four 128-bit bank buses along the strip to the lane.
The lane steps its reverse automaton one nibble a cycle out of its own 256x128 table, and hands the finished result to the result stage, which releases results in acceptance order.
Tables and registers are loaded over APB3 through a request and acknowledge crossing into the core clock.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Storage
   * - History writer
     - ``mor_history_writer``
     - Two-entry input skid, write pointer, rows written, ring of the last 8 segment starts with their tags
   * - Pending-match queue
     - ``mor_event_queue``
     - Two-entry event skid, 8 rings in one 256x64 macro, acceptance numbers, slot fill
   * - Bank arbiter
     - ``mor_dispatch``
     - Round-robin pointers, window check at grant
   * - Read crossbar
     - ``mor_crossbar``
     - Four bank output registers, segment-start marks of the 1,024 window rows
   * - Lane (``LANES`` copies)
     - ``mor_lane``
     - 256x128 table, four row buffers, next-event slot, result register
   * - Result stage
     - ``mor_results``
     - 32-entry reorder buffer, two-entry output skid
   * - APB slave
     - ``mor_apb``
     - APB half of the crossing
   * - Configuration
     - ``mor_config``
     - Core half of the crossing, registers, table access sequencer
   * - Clock and reset
     - ``mor_clock_reset``
     - Reset synchronizers, root clock gate and its enable, test clock mux

SRAMs, clock gates and synchronizers sit behind the wrappers ``mor_sram_256x128``, ``mor_sram_256x64``, ``mor_clock_gate`` and ``mor_sync``.
The kit's Verilog views of the macros OR each write into the old word, so simulation uses our own models of ``fakeram_256x128`` and ``fakeram_256x64`` with plain write semantics.
Like the kit's views, they drive unknown read data after a cycle with ``ce_in`` low.

Lane count
~~~~~~~~~~

The lane count is the top-level parameter ``LANES``.
Throughput needs at least 8 lanes, and 9 lanes would cost a 14th macro, a 4-bit group and a 13-bit flow tag.
The trial synthesis record in the run log gives the cell counts behind the choice of 8.

Lane and its loop
-----------------

A table row is addressed by ``{state[6:0], phase}`` and holds sixteen entries of next state and accept flag.
The loop runs in one cycle from the table's read data, through the 16-way entry select driven by the registered nibble, through the restart mux, to the table's address pins.
The restart mux has three inputs: the next state with the other phase, the registered restart address ``{ev_rule[6:0], 0}`` of the event in the next-event slot, and the registered last address.
Its selects are flop outputs, apart from the accept flag of the read data, which ends the scan.
The nibble, the byte offset and every end condition other than accept are prepared a cycle ahead, so the loop sees them as flops.

A lane has four row buffers: the row being consumed, the next older row of the same scan, and the first two rows of the event in the next-event slot.
The next older row is requested as soon as a row starts to be consumed, 32 nibbles before it is needed.
When a scan ends, the slot's two rows take over as current and next older, so a lane spends exactly 128 cycles on a 64-byte match wherever its end byte lies in the row.
A buffer that has a read outstanding is not reused until the read returns.
If the next nibble is not ready (a late row after lost grants) the mux selects the last address, and the held lane reads its row again, since the macro drives unknown data after a cycle with ``ce_in`` low.
A scan that ends while the lane's result register is still full is held the same way until the result is taken.
A lane with no event ready drops its table enable in the cycle its scan ends, and closes its clock gate.

Rows are read with their window state and segment-start mark.
A row found stale at grant only marks its buffer, and the scan ends with the flag when it needs the first nibble of that buffer.
The result's start is the byte offset of the last step in every case, and the flag is set unless the scan ended on accept.

Ordering, bounds and the window
-------------------------------

All row comparisons use the age ``d = (W - q) mod 2^20`` against the next row to be written ``W``.
A read is granted as in the window when ``1 <= d <= min(1024, R)``, with ``R`` the rows written since reset, saturating at 1,024.
A row with ``d = 1024`` shares its bank and address with the row being written, and the write has priority, so the read moves to the next cycle and finds the row stale.

The writer marks the first row of every segment in a store of 1,024 bits, one for each window row, written with the row and read with it by the crossbar.
A scan therefore stops at its segment start however long its event waited, and no segment bound travels with the event.
The writer also keeps the last eight segment starts with their tags for the flow tag check when an event is accepted.

Events leave the skid in order, and an event whose end row is not yet written waits there.
Each event gets a 9-bit acceptance number as it leaves the skid, and its queue word holds the rule (15 bits), the end offset (24), the number (9) and the mismatch flag (1).
``ev_ready`` is the registered room in the skid, so it falls once the head waits for its ring and a second event has arrived.

RING_LIMIT
~~~~~~~~~~

At full stream rate the writer overtakes a row 1,024 cycles after it is written, while a lane serves one 64-byte event every 128 cycles.
An event accepted as the k-th waiting event of its ring reaches the lane after about (k + 1) x 128 cycles and reads its last row 128 cycles later.
With k = 4 that row is read about 770 cycles after acceptance, well inside the window, while with the first plan's 8 it would be about 1,280 cycles and the event would come back flagged.
``RING_LIMIT`` is therefore 4 after reset.

Results
~~~~~~~

A lane hands each result, with its acceptance number, to the result stage, which takes one a cycle, round robin, into the reorder buffer entry of the number's low five bits.
A result is taken only while its number is less than 32 ahead of the release number.
The oldest unreleased event is always in its lane or at the head of its ring, because a group's events are scanned in order, so ordering never deadlocks.

Latency of a 64-byte match
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle after acceptance
     - Step
   * - 0
     - Event in the skid
   * - 1
     - Ring empty and slot free, so the event bypasses the macro into the slot, and the lane registers its first row request
   * - 2
     - Bank read granted (a write to the same bank costs a cycle)
   * - 3
     - Bank output register
   * - 4
     - Bank bus into the lane's row buffer
   * - 5
     - Restart selects the slot's start address and loads the nibble
   * - 6 to 133
     - 128 steps
   * - 134
     - Lane result register
   * - 135
     - Reorder buffer
   * - 136
     - Output skid, ``res_valid`` high

This leaves 4 cycles of the 140-cycle limit for lost grants.

Internal interfaces
-------------------

Widths are for ``LANES`` = 8.
``G`` is clog2(``LANES``) and ``F`` = 17 - ``G`` is the flow tag width.
Every unit signal named ``*_busy`` is registered and says that the unit will have work in the next cycle, for the root clock enable.

Writer to banks and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``write_valid``
     - 1
     - A row is written this cycle
   * - ``write_row``
     - 20
     - Row being written (``W``), which advances after each write
   * - ``write_data``
     - 128
     - Row data
   * - ``write_mark``
     - 1
     - The row starts a segment
   * - ``rows_written``
     - 11
     - ``R``, saturating at 1,024
   * - ``lookup_row`` (in), ``lookup_known``, ``lookup_tag``
     - 20, 1, ``F``
     - Combinational tag lookup for the queue

The dispatcher owns the bank ports and gives the write priority there.

Queue, lanes and dispatcher
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``slot_free[LANES]``
     - lane, queue
     - The next-event slot is empty (registered)
   * - ``slot_load[LANES]``
     - queue, lane
     - Load ``slot_event`` into the slot this cycle
   * - ``slot_event``
     - queue, lanes
     - Rule 15, end 24, number 9, mismatch 1
   * - ``row_request[LANES]``, ``request_row``, ``request_buffer``
     - lane, dispatcher
     - One outstanding request a lane (registered), row 20 bits, buffer 2 bits
   * - ``row_grant[LANES]``
     - dispatcher, lane
     - The request is taken this cycle (combinational)
   * - ``bank_*``
     - dispatcher, banks
     - Chip enable, write enable, address for each bank
   * - ``grant_*``
     - dispatcher, crossbar
     - For each bank: valid, lane, buffer, stale, address of the grant
   * - ``bus_*``
     - crossbar, lanes
     - For each bank bus: valid, lane, buffer, stale, mark, 128 data bits

A grant in cycle t reaches the lane's buffer at the end of cycle t + 2.

Lanes, results and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``result_valid[LANES]``, ``result_data``, ``result_number``
     - lane, results
     - Rule, start, end, flag (64 bits) and acceptance number
   * - ``result_take[LANES]``
     - results, lane
     - The result is taken this cycle (combinational)
   * - ``lane_enable[LANES]``, ``lane_idle[LANES]``
     - config, lane; lane, config
     - Enable from ``LANE_ENABLE``; idle state for ``STATUS`` and table access
   * - ``table_write[LANES]``, ``table_read[LANES]``
     - config, lane
     - One-cycle table access strobes, registered again in the lane, which accesses its table a cycle later
   * - ``table_row``, ``table_word``, ``table_wdata``
     - config, lanes
     - Row 8 bits, word 2 bits, data 128 bits
   * - ``table_rdata[LANES]``
     - lane, config
     - Word ``table_word`` of the row read, registered, three cycles after the strobe

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 888 ps (``func``), 10 ns (``shift``)
     - Everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and its half of the crossing

The root clock gate sits beside the ``clk`` pin at the middle of the north edge.
The input skids, the root-enable register, the reset synchronizer and the core half of the APB crossing stay outside it.
The root enable is registered next to the gate from the units' ``*_busy`` flags, the occupancy of the skids and a synchronized APB request, so the gate opens in the cycle after a beat or event lands in its skid.
Each unit, each lane and each row buffer, bank output register and register bank has its own gate under the root.
The test enable of every gate below the root is ``scan_en`` or the synchronized core reset, so a reset reaches every flop (DR-1).
The root gate takes only ``scan_en`` on its test pin, and the core reset opens it through its enable register a cycle later.
That keeps the large core reset tree off the root gate, whose enable has to be ready at the clock root (run R04).
It relies on the minimum width of ``rst_n`` in the interface, three ``clk`` cycles, which gives the enable register two cycles of synchronized reset, so a pulse across a single edge while the block is idle would leave every register behind the root gate unreset.

Resets and modes
~~~~~~~~~~~~~~~~

``rst_n`` and ``presetn`` each pass a two-flop synchronizer of ordinary flops, and the logic uses the synchronized reset synchronously, so every flop can be scanned.
The core reset also sets a notice flop in the core half of the crossing, which the APB half synchronizes and acknowledges once it has seen the core's acknowledge low.
The core clears the notice when the acknowledge arrives and serves no request until that acknowledge has fallen again, which the APB half lets happen only after it has seen the notice fall.
A request that is up at that point belongs to an access that started before the notice fell, and so possibly while ``rst_n`` was low or across the reset, and it is answered with an error and no access.
The core leaves its response register alone from the reset until then, so the APB half never samples it while it changes.
In the worst case the handshake crosses four times, each crossing taking up to three ``pclk`` edges plus one to wait for the acknowledge or up to four ``clk`` cycles, so with the shortest reset it ends about 9 ``pclk`` cycles after ``rst_n`` rises and the interface allows 10.
In ``test_mode`` the APB domain is clocked from ``clk`` through the test clock mux.
The sign-off modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift`` (``test_mode`` high, ``clk`` at 10 ns).
``scan_en`` is left free in ``shift`` so that capture paths between the two halves of the crossing are timed on one clock as well as the shift paths.

Floorplan
---------

The outline is 4:1 with its long edges north and south, sized so that the cells and macros fill 52% of the core.
At the first synthesis the standard cells took 7,576 um2 and the macros 17,556 um2 (twelve of 16.72 by 84 um and one of 16.72 by 42 um), so the core needs 48,331 um2.
That gives a core of 439.83 by 109.89 um, which leaves a band of 25.9 um of rows above the 84 um macros.
The die adds 2.16 um on every side.

The RTL is frozen at commit 56bb2b5, the commit that added the observe points.
Synthesis of the frozen RTL gives 7,725 um2 of standard cells, so at 52% the core is 441.342 by 110.160 um (48,618 um2, aspect 4.01) and the die 445.662 by 114.480 um (51,019 um2).
This is the outline that goes into the limits at the freeze.

Any later RTL change needs a reason from a report, a review or a failing test.
These have followed:

- A disabled lane reads as idle with an event waiting in its slot. The random bench had found a refill that reached lane 3 in the cycle in which its enable fell, after which the lane could never read as idle and its table could not be loaded until it was enabled again. The second half of the ``apb`` run checks it, and fails on the lane before the change (the idle bit never comes within 2,256 cycles).
- Each lane registers the table strobes and row before its table, and the configuration registers the read-back word and the lanes' idle flags before it uses them, for R13's setup paths of up to -165 ps between the configuration at the west end and lanes up to 400 um away. A table write takes 2 core cycles more and a table read 12 more, which brings the longest APB access, a table read, to 8 ``pclk`` cycles.
- Each quarter of a lane's current row takes its own kept copy of the buffer select, for R13's lane paths of up to -274 ps with 150 ps of slew on that select.
- A lane's ``slot_free`` leaves out the load of its own cycle, and the queue masks a lane for the cycle after it loads it. The queue's load decision reads every lane's ``slot_free``, so the register had closed a one-cycle loop across the block (up to -131 ps in R13).

Together they add about 185 flops. Synthesis of the first three in CI gives a chip area of 24,922 um2 against 24,924 um2 for the frozen RTL, so the outline stands.
The fourth took the cells to 7,768 um2, for which 52% would give a core of 441.018 by 110.430 um, so the flow settings give the core as fixed figures (``CORE_WIDTH``, ``CORE_HEIGHT``) and the floorplan reports the size that 52% would give beside them.

A fifth change followed from a case worked through the APB crossing: a write whose setup is sampled while ``rst_n`` is low raised its request only after the core had made its one check for pending requests, and so was served on the cleared registers (a ``TABLE_COMMAND`` then wrote lane 0 row 0). The crossing now carries the core reset notice described under Resets and modes. The ``apb`` run's reset sweep fails on the RTL before the change (a ``RING_LIMIT`` write started with ``rst_n`` low is answered OKAY and reads 9). It adds 4 flops (two synchronizers and two handshake flops, less the old settle counter) and leaves the core 52.2% full (R33).

All 13 macros stand in one row on the south core edge, unrotated (R0) or mirrored about the y axis (MY).
A macro's pins are all on its west edge on M4, so a pair of macros faces one shared channel, the western one mirrored and the eastern one plain.
From west to east the row holds a strip for the APB slave and the configuration, lanes 0 and 1, lanes 2 and 3, banks 0 and 1, the queue, the centre channel, banks 2 and 3, lanes 4 and 5, and lanes 6 and 7.
The free width is shared out between the strips, the pin channels and the centre channel in the proportions 14, 25 and 14, which gives pin channels of 27.6 um and a centre channel of 15.4 um.
Where two macros stand back to back, the 2.16 um gap between them is a hard placement blockage, and rows stop 1.08 um short of every macro.

The stream, event, clock and reset pins are on the north edge, with ``clk`` and ``rst_n`` at its middle above the root clock gate.
The floorplan fixes these 204 pins before any placement, eight M5 tracks (0.384 um) apart: the stream pins run west from ``clk`` and ``rst_n`` (x = 167.0 to 221.9 um) and the event pins east of them (223.8 to 245.7 um), so that the writer is placed under its pins.
When the pins were placed after a first placement instead, they followed wherever that placement had put the writer, and the centre of the macro row congested (runs R15 and R16).
The result pins leave through the centre channel, the only place where the south edge is not covered by a macro.
APB and test pins are on the west edge.
The writer, queue, dispatcher and crossbar sit in the centre channel and the band above it.

A wire that crosses the centre of the block runs on M6 over the macros, or on M2, M4 and M6 in the band, which gives roughly 2,800 horizontal tracks, about 2,500 of them left to the global router after derating.
The bank buses, the table write data, the write data of banks 2 and 3 and the lanes' results take about 950 of them, and with the central units' own wiring 2,150 to 2,450 nets cross each vertical line through the centre (run R18).
No global route of the current RTL has yet come out without overflow there. Global routing therefore keeps only 0.3 of M2 back for pin access and none of M6.

Lane logic is not fenced.
The placer draws each lane's row buffers toward the bank buses at the centre, so the flops of the outer lanes sit 100 to 250 um from their tables (run R02).
The loop itself is short in logic since the lane restructure, and timing repair after the clock tree closed it on the placement of R02.
OpenROAD's global placer did not converge with lane-pair regions (overflow stayed near 0.65 after 1,500 iterations, with rectangular and with two-box regions alike), so the regions are not part of the flow.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width and pitch (um)
   * - M1, M2
     - follow-pins
     - 0.018, 0.54
   * - M5
     - vertical straps
     - 0.12, 5.4
   * - M6
     - horizontal straps
     - 0.288, 5.4
   * - M7
     - vertical straps
     - 0.544, 10.8
   * - M8
     - horizontal straps
     - 1.6, 5.4
   * - M9
     - vertical straps and the block's supply pins
     - 1.6, 5.4

Each macro has its own grid of M5 over its M4 supply pins and M6 at 10.8 um, joined to M7.
Over the macros only that M6 is used, which leaves about 94% of the M6 tracks to the bank buses.
The bumps stand on a 50 um grid, alternating VDD and VSS, and sign-off feeds the grid at points every 2 um along the M9 straps under each 16 um bump pad.
M8 and M9 carry no signals, so they are filled with a strap pair every 5.4 um, and the current of each bump spreads over them before it comes down.
With one feed point per strap and M8 at 21.6 um, the drop was 5.7% (R11), mostly in the top metals around the feed points.

Clock tree
~~~~~~~~~~

The root gate is placed under the ``clk`` pin, with its enable register beside it.
The tree is built by OpenROAD's tree builder below the root gate, with the clock gates upsized so that they drive their own leaves.
Its levels take BUFx12 at most and its leaves BUFx8, since nearly all of the tree above the unit gates switches in the ``stream`` run as well, where BUFx16f throughout made it 3.27 of that run's 6.06 mW of standard-cell power (R29, R32).
The builder stops splitting a small gated net once a region holds few enough sinks, however far apart they lie, and legalization pushes the buffers that it drops on a macro out to the macro's edge.
So every leaf whose registers spread more than 30 um in x or y is cut into clusters with a buffer each, and a leaf buffer away from its registers is moved back to their centre.
The builder balances the 230 gated branches only roughly, so our own pass then compares each gate's registers with the mean of all registers at SS.
A branch more than 12 ps late has its gate moved to an earlier net of the same stretch of tree within 60 um, and one more than 12 ps early gets buffers right below its gate, where they switch only while the gate is open.
Before that, to save clock power, each single-load link of the delay chains whose load stands within 10 um is swapped to a BUFx4.
The free-running registers, meaning the skids on ``clk`` and the busy, slot and table strobe flags on the root gate's output, then lose links from the top of their chains in every balance pass, since nothing below them makes up a late chain.
The observe gates are shut in ``func``, so the builder sees nothing behind them and would delay their clock pins to the register mean; their delay chain is taken out again.
Buffers of the tree that reach no sink, which the moves and the chain removal leave behind, are taken out, and a chain of the builder's that delays one gate only is moved below it where the gate's enable has 80 ps of setup slack to spare after the move. Above the gates, the tree runs whenever the root gate is open, and so in the ``stream`` run too, in which every lane is shut.
The macros' clock pins are taken off the tree while it is built and then hung on a net about 60 ps ahead of the mean register arrival, so that the 50 ps of hold on their inputs needs few buffers.
A lane's flops can sit 80 to 120 um from its table, so a table with no net of its lane's tree within 40 um gets a buffer of its own beside its clock pin.
Placement estimates miss the routes' detours around the macros by up to 100 ps, so the global route stage balances the tree again on the global routes' parasitics: the gates first, then each leaf buffer's registers against the mean, with the same two moves.
Setup repair then leaves the tree's buffers alone, since it would otherwise swap some of them to SLVT; the clock gates stay free, because the repair cannot buffer the enable of a gate that it must not touch.
In ``test_mode`` the APB domain's clock comes through the test clock mux, whose ``clk`` input is moved to an earlier net of the tree so that the two halves of the crossing are clocked within about 12 ps of each other.
The later balances move the core's mean, so the ECO measures both halves again on its own global route, with ``test_mode`` released for the measurement, and puts buffers in front of the mux's ``clk`` input until the APB flops are within 10 ps of the core flops at FF.
It also takes out the clock buffers that the balances and leaf splits leave without a sink, before its detailed route.
The port registers' window is judged at SS and FF at once: the ECO delays those that FF finds over 30 ps early only while one more buffer keeps them within 30 ps of the mean at SS, on its fresh route once the tree is complete (R27), and the first functional patch does the same on the extracted wires for those still 38 ps early (R29, R31: every port register within 44.4 ps at SS, TT and FF).

Timing plan
-----------

The period is 888 ps at the SS corner, and 25 ps of setup uncertainty leaves 863 ps.
The macros have a typical-only Liberty, which carries a 10% derate in every mode, so a table read takes about 240 ps and its address setup about 55 ps.
That leaves the lane loop about 568 ps for the entry select, the restart mux and the wires, against about 320 ps of logic in LVT at SS.
The loop stays inside its lane because the lane's logic sits in the channel beside its own table.

The bank buses get a whole cycle from the bank output register to the lane's row buffer, over at most about 240 um.
The table strobes, row and word, the read-back word and the idle flags get a whole cycle too, with little more than wire between a register in the configuration and one in the lane, over up to about 400 um.
The table write data comes straight from the data registers, which never load during a table write, so it has at least two cycles to reach the table.
The bank arbiter's path from the lanes' request flops to the bank address pins is the longest control path, at about 12 cells before placement, so the dispatcher sits at the centre beside the banks.
The root clock enable has the period less the root gate's insertion delay, because the enable register sits beside the gate.
APB paths have 5 ns on either side of the crossing, and the crossing itself is bounded to one core period.

Every macro input needs 50 ps of hold at every corner.
Buffering all 1,536 bank write-data pins would cost about 2,000 cells and a tenth of the stream run's power, so the macros' clock pins are planned about 60 ps ahead of the flops instead.
The flop-to-macro setup paths are short and pay for it.

The 5% early and late derates cost a hold path about 10% of the clock delay that its two ends do not share.
A skid register and the writer's data register part at the top of the tree, one above the root gate and one below it, so that path loses about 30 ps at FF even with both branches balanced.
The tree and shift stages repair hold with the kit's HB delay cells, about 40 ps each at FF for the area of a BUFx2, and a margin of 5 ps on top of the 8 ps uncertainty.
The delay cells are weak drivers, so only the hold repair may use them.

Port budgets count from the mean clock arrival at the registers: 355 ps into the stream, event and result inputs and 400 ps out of every output, against the neighbours' flops.
Every output comes straight from a flop and every input goes to a flop or a short decode, so the ports need only a buffer and the wire to the edge.

Power plan
----------

Over 95% of the flops sit behind a clock gate below the root gate: a gate a unit and a lane, and gates on each row buffer, bank output register, reorder buffer entry and register bank.
An idle lane's table and any bank not being read or written see their chip enable low.
Three testbench runs give activity for power on the routed netlist: ``workload`` (full stream rate and dense 64-byte matches in every group), ``idle`` (clock running, no traffic) and ``stream`` (full rate, no events).
Standard-cell power of ``idle`` must stay within 15% of ``workload``, and ``stream`` within 40%.
In ``idle`` the root gate is closed, so only the ungated skids, the synchronizers, the root enable register and the clock to the root gate toggle.
In ``stream`` the writer, its skid, the bank write data and the crossbar's mark store are active, while the lanes and the queue are stopped.

IR drop is judged at the ``workload`` power, with each 256x128 counted at 1.8 mW and the 256x64 at 1.2 mW, each times the highest enable rate that the run measures on any instance of that macro.
The limit there is 2.4%, which is the 3% of the specification at 1.25 times that power, since static drop scales with current.

Test plan
---------

Every flop is a scan flop on one of 8 chains between ``scan_in`` and ``scan_out``, balanced within 1% and stitched by placement.
ASAP7's scan flop has only an inverted output, so a chain inverts once a flop.
Clock gates take ``scan_en`` on their test enable, and in ``test_mode`` the APB domain runs on ``clk``.
No chain ends on the first stage of a synchronizer.
Observe points
~~~~~~~~~~~~~~

Logic that only feeds SRAM inputs (bank and queue addresses, enables and write data, and the table write path) is not observable through the macros in scan.
We pick observe points for it as "Novel Test Point Insertion Mechanism Using Timing Aware Analysis to Target the Challenges in High Complex SOC Designs", Section 3 describes: each candidate pin is scored by the number of unobserved cells in its fan-in cone times a weight for the setup slack at the pin.
The weight is 1 above 100 ps, 0.5 from 30 to 100 ps and 0 below 30 ps, since the tap's extra load would eat into a small slack.
``flow/scripts/observe_slack.tcl`` finds the cells whose every load is an SRAM input or another such cell, and writes ``observe_candidates.txt`` with the cone size and the slack at the slow corner for each SRAM pin.
The figures below come from the placement of commit 5f38635, before the observe points existed.

Each chosen SRAM gets a ``mor_observe`` register beside it that samples the address parity, the chip enable and the write enable on a clock gate that only ``test_mode`` (or ``scan_en`` for the shift) opens, so the points cost no functional power.
The taps sit on the SRAM's pin nets, which makes the whole cone in front of them observable.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pins tapped
     - Unobserved cells before
     - Worst slack at the pins (ps)
   * - Bank 0
     - address, chip enable, write enable
     - 21
     - 164.0
   * - Bank 1
     - address, chip enable, write enable
     - 18
     - 153.6
   * - Bank 2
     - address, chip enable, write enable
     - 26
     - 77.1
   * - Bank 3
     - address, chip enable, write enable
     - 25
     - 171.3
   * - Queue
     - address, chip enable, write enable
     - 108
     - 206.3

On the placement of the frozen RTL the same script finds no unobserved cell in front of the bank and queue pins any more, and the count of unobserved cells fell from 1,265 to 1,125, all of them in the groups below.

Two groups are left unobserved by scan.

* The lane tables' address and chip enable are the lane loop, which gets no extra load. Their slack at placement was down to -20.2 ps (lane 7 address) and -4.7 ps (lane 4 chip enable). The address is registered for the next step anyway, so only the repeaters behind that register and the chip-enable mux stay hidden (44 cells over the 8 lanes).
* The write data of the banks, the queue and the tables, and the tables' write enables, pass only repeaters after their registers (1 to 4 cells a pin, 3,176 cells behind 1,304 pins). A parity tree a macro would add about 1,650 cells to observe buffers, which scores lowest of all candidates. A write followed by a read of the same row exercises them through the macro: the APB table read for the tables, and a rescan of a written row for the banks.
