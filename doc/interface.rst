Kenilworth-MOR interface
========================

Kenilworth-MOR finds the start offset of every match that the forward automaton reports.
It keeps the last 16 KB of its port's byte stream, queues the match events of each rule group, and rescans the bytes backward through the group's reverse automaton until the automaton accepts.
This document gives what is seen at the ports and registers, and is meant to be complete enough to verify the block from.
The numbers here assume the configured lane count ``LANES`` = 8.

Ports
-----

Every output is driven straight from a flop.
``clk`` and ``rst_n`` belong to the core domain, ``pclk`` and ``presetn`` to the APB domain, and the two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - One stream row of 16 bytes, byte ``i`` in bits ``8i+7:8i``
   * - ``s_axis_tuser``
     - in
     - 14
     - clk
     - Flow tag of the row
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``ev_valid``, ``ev_ready``
     - in, out
     - 1, 1
     - clk
     - Event handshake
   * - ``ev_rule``
     - in
     - 15
     - clk
     - Rule ID; bits 6:0 give the start state of the reverse scan
   * - ``ev_group``
     - in
     - 3
     - clk
     - Rule group, which selects the lane
   * - ``ev_end``
     - in
     - 24
     - clk
     - Offset of the last byte of the match
   * - ``ev_flow``
     - in
     - 14
     - clk
     - Flow tag that the forward automaton saw at ``ev_end``
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - clk
     - Result handshake
   * - ``res_rule``
     - out
     - 15
     - clk
     - Rule ID of the event
   * - ``res_start``
     - out
     - 24
     - clk
     - Offset of the first byte of the match
   * - ``res_end``
     - out
     - 24
     - clk
     - ``ev_end`` of the event
   * - ``res_window_exceeded``
     - out
     - 1
     - clk
     - The start was not found within the bounds (see below)
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - pclk
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - pclk
     - APB3 response
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk
     - Scan chains; ``scan_out`` is low until the chains are stitched in layout

The event fields and ``s_axis_tuser`` follow from ``LANES``: the group takes clog2(``LANES``) bits and the flow tag takes the rest of the 56-bit event.

Stream
------

Offsets count stream bytes from the end of the core reset, modulo 2^24.
Every accepted beat is one row, so the byte at offset ``x`` lies in row ``x[23:4]`` at position ``x[3:0]``.
The first row after a core reset starts a flow segment, and so does every row whose ``s_axis_tuser`` differs from that of the row before it.
A scan never crosses into an older segment.

``s_axis_tready`` is high whenever the core is out of reset and the two-entry input skid has room.
At full rate the stream is accepted every cycle.

Events and results
------------------

An event reports a match of rule ``ev_rule`` in group ``ev_group`` whose last byte is at ``ev_end``.
Events must arrive in nondecreasing ``ev_end``, counted modulo 2^24 like the offsets, and each result leaves in exactly the order in which its event was accepted.

The age of a row ``q`` is ``d = (W - q) mod 2^20``, where ``W`` is the number of the next row to be written.
A row is in the window when ``1 <= d <= min(1024, R)``, where ``R`` is the count of rows written since the core reset.
A row with ``d = 0`` or ``d >= 2^19`` is not yet written.

Acceptance
~~~~~~~~~~

``ev_ready`` is high whenever the core is out of reset and the two-entry event skid has room.
The event at the head of the skid moves into its group's queue only when both of these hold:

* its end row has been written, since the block waits for the bytes of a match, and
* its group's queue holds fewer than ``RING_LIMIT`` waiting events (4 after reset).

While the head waits, the skid fills and ``ev_ready`` falls.
The event that lane is scanning and the one in its next-event slot do not count toward ``RING_LIMIT``.

Flow tag check
~~~~~~~~~~~~~~

When the event leaves the skid, ``ev_flow`` is compared with the tag of the segment that holds the end row, if the end row is in the window and its segment is one of the last eight segments of the stream.
A mismatch gives a result with ``res_start = ev_end`` and ``res_window_exceeded = 1``, without a scan, and counts in ``MISMATCH_COUNT``.
An older segment is not checked.

Reverse scan
~~~~~~~~~~~~

Each lane holds a table of 256 rows of 128 bits.
Row ``{state[6:0], phase}`` holds sixteen 8-bit entries, and entry ``n`` (bits ``8n+7:8n``) is taken when the nibble value is ``n``.
An entry's bits 6:0 give the next state, and bit 7 is the accept flag.

The scan of an event starts in state ``ev_rule[6:0]`` at the byte ``ev_end``.
It consumes one nibble a step, low nibble first (phase 0), then high nibble (phase 1), and then moves to the byte before.
An accept flag counts only in a phase 1 entry, and accept flags in phase 0 rows are ignored.
The scan ends at the first of these:

.. list-table::
   :header-rows: 1

   * - Condition
     - ``res_start``
     - ``res_window_exceeded``
   * - Accept flag in the phase 1 step of byte ``x``
     - ``x``
     - 0
   * - Byte 0 of the first row of a segment consumed without accept
     - offset of that byte
     - 1
   * - Next byte needed lies in a row outside the window
     - offset of the last byte consumed
     - 1
   * - The end row itself is outside the window
     - ``ev_end``
     - 1

Whether a row is in the window is decided when its read is granted, so with the stream running a scan can reach back at most about 1,000 rows before the writer overtakes it.
A scan reads each row that it needs ahead of time.
A row found outside the window ends the scan only when the lane needs its first byte, so a match that is wholly in newer rows still resolves.

Rules of one group that need different reverse paths must differ in ``ev_rule[6:0]``.
As an example, with rule A ``concat`` and rule B ``cat`` in group 2 and start states 10 and 20, both reported at end 105, A's scan passes t, a, c and goes on to n, o, c, while B's scan accepts after c at offset 103.

Ordering and throughput
~~~~~~~~~~~~~~~~~~~~~~~

Each group has one lane, which scans its events one after another, starting the next event in the cycle after the last one ends when its first row is ready.
A 64-byte match takes exactly 128 scan cycles, so eight lanes resolve one such match every 16 cycles when matches are spread over every group.
Results are held in a reorder buffer of 32 entries, so a lane stops when its next result is 32 or more places ahead of the oldest event whose result has not yet moved into the output skid.
A result of a 64-byte match leaves at most 140 cycles after its event is accepted, with its lane free and no older result pending.
A long scan holds every later result: a full window with the stream stopped takes up to 32,768 steps.

An event of a lane that is disabled in ``LANE_ENABLE`` waits in its queue until the lane is enabled.
A refill that was already under way when the enable fell still reaches the lane, and that event then waits in the lane's next-event slot instead.
An event that is in the slot when the lane is disabled waits there as well, and a scan that is running goes on to its result.

``res_valid`` stays high with its data unchanged until ``res_ready`` is seen.
While ``res_ready`` is low, lanes go on scanning until the reorder buffer is full.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - History bank
     - A row write and lane reads in one cycle
     - The write goes first, and the read is granted in a later cycle
   * - History bank
     - Several lane reads in one cycle
     - One read is granted, round robin between lanes
   * - Event queue memory
     - A refill of a next-event slot and the write of a new event
     - The read goes first, and the new event waits in the skid
   * - Lane table
     - A table access over APB while the lane is enabled or busy
     - The access is refused with ``PSLVERR`` and has no effect
   * - Reorder buffer
     - Results of several lanes in one cycle
     - One is taken, round robin, and the others wait in their lanes
   * - Result port
     - A new result while ``res_ready`` is low
     - Held in the two-entry output skid and then in the reorder buffer

Registers
---------

Registers are 32 bits wide, at the byte addresses below.
An access to any other address ends with ``PSLVERR``, reads as 0, and has no effect.
Every register is reset by the core reset, and the lane tables are not.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - 0x0000_0408
     - 3:0 ``LANES``, 11:8 log2 of the row bytes (4), others 0
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - 0
     - ``LANES-1:0`` one enable a lane
   * - 0x008
     - ``RING_LIMIT``
     - RW
     - 4
     - 5:0 waiting events a group may hold, 1 to 32; writing any 32-bit value other than 1 to 32 ends with ``PSLVERR`` and keeps the old value
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0001_00FF
     - ``LANES-1:0`` lane idle, 16 the event skid and every ring are empty
   * - 0x010
     - ``TABLE_SELECT``
     - RW
     - 0
     - 7:0 table row, 11:8 lane
   * - 0x014
     - ``TABLE_COMMAND``
     - WO, reads 0
     - 
     - 1 writes ``TABLE_DATA`` to the selected row, 2 reads the selected row into ``TABLE_DATA``; any other value ends with ``PSLVERR``
   * - 0x018 to 0x024
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - 0
     - Row bits 31:0, 63:32, 95:64 and 127:96
   * - 0x028
     - ``FLAGGED_COUNT``
     - RO
     - 0
     - 15:0 results taken at the port with ``res_window_exceeded``, wrapping
   * - 0x02C
     - ``MISMATCH_COUNT``
     - RO
     - 0
     - 15:0 events that failed the flow tag check, wrapping

A write to a read-only register is ignored and ends with OKAY.
Bits outside the fields of ``LANE_ENABLE`` and ``TABLE_SELECT`` read as 0 and ignore writes.

A ``TABLE_COMMAND`` write is refused with ``PSLVERR`` and does nothing when the selected lane is 8 or more, or is enabled, or is not idle.
An enabled lane is idle when it has no event in its scan, its next-event slot or its result register, and no row read outstanding.
A disabled lane is idle when it has no event in its scan or its result register, so that its table can be loaded while an event waits in its slot.

Access timing
~~~~~~~~~~~~~

Every access crosses to the core clock and back, so ``apb_pready`` rises a few ``pclk`` cycles after the access phase starts.
An access takes at most 8 ``pclk`` cycles when the core is out of reset and both clocks run at their rated frequencies.
One that starts within 10 ``pclk`` cycles after ``rst_n`` rises can take up to 16, since it waits for the end of the reset handshake.

Resets
------

Both resets are asynchronous inputs, synchronized by two flops each in their own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the history, the queues, the lanes, the results and every register. The stream restarts at offset 0. Lane tables keep their contents. ``rst_n`` must be held low for at least three ``clk`` cycles, and high for at least 10 ``pclk`` cycles before it falls again. ``s_axis_tready``, ``ev_ready`` and ``res_valid`` are low until the reset has been released for two cycles. They fall by the third rising edge of ``clk`` after ``rst_n`` falls, and beats and events taken before then are discarded with the history.
   * - ``presetn`` alone
     - Resets the APB slave only, and the core runs on. ``apb_pready`` is low during the reset. An access already passed to the core completes there, and the slave waits for that acknowledge to end before it serves the next access.
   * - Both
     - As each alone.

An APB access that starts while ``rst_n`` is low is answered with ``PSLVERR`` after the reset and has no effect.
An access in progress when ``rst_n`` falls is either performed before the reset and answered OKAY, or answered with ``PSLVERR``, in which case it has no effect, except that a table write may already have been performed.
An access that starts within 10 ``pclk`` cycles after ``rst_n`` rises can also be answered with ``PSLVERR``, and then has no effect, and one that starts in the first ``pclk`` cycle after it rises always is.
An access starts when its setup phase is sampled.

Scan test
---------

With ``test_mode`` high the APB domain is clocked from ``clk`` through a test clock mux, so one clock shifts every chain.
``scan_en`` opens every clock gate and selects the scan path of every flop.
There are 8 chains between ``scan_in`` and ``scan_out``.
Scan flops in ASAP7 have only an inverted output, so each chain inverts its data once per flop.
