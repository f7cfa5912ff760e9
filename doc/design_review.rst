Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it step by step.
The table keeps each fault that they could show, with the fix that the plan now carries and the test or run that must show it works.
The second group (R2) came from a later reading of the plan, and each of its cases was entered where it held.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A lane parks a result and closes its clock gate, and then ``rst_n`` is pulsed alone. The synchronous reset never reaches the gated flops, so the stale result and number survive and results stop.
     - high
     - The synchronized core reset drives the test enable of every clock gate below the root, as ``scan_en`` does, and opens the root gate through its enable register.
     - Bench run ``reset``; four-state reset check
   * - DR-2
     - After reset, with no traffic, a table write never completes because the core half of the crossing sits behind the closed root gate.
     - high
     - The core half of the crossing is ungated, and a synchronized request opens the root gate and the configuration gate.
     - Bench runs ``apb`` and ``reset``
   * - DR-3
     - Five rows after reset an event ends in row 2. A signed window test wraps and flags it, and after the offset wrap old rows pass as valid.
     - high
     - Every row comparison uses the age modulo 2^20 against ``min(1024, rows written)``.
     - Bench runs ``basic`` (five rows after reset) and ``window``
   * - DR-4
     - With 64-byte packets alternating between two flows, an event waiting behind a busy lane loses its segment start from the 8-entry ring and scans into the other flow.
     - high
     - Superseded by R2-3: one segment-start mark a window row.
     - Bench run ``flows``
   * - DR-5
     - Groups arrive in runs of three. With one result register, lane 1 stops behind lane 0 and the match interval rises to about 43 cycles.
     - high
     - A 32-entry reorder buffer by acceptance number. A lane stops only 32 results ahead of the release number.
     - Bench run ``burst`` prints the interval
   * - DR-6
     - A scan ends and the next event's end byte is byte 0 of its row, so its second row is late and the interval rises above 16.
     - high
     - A fourth row buffer holds the next event's second row. The restart mux has a hold input for any late row.
     - Bench run ``workload`` (end bytes at every position)
   * - DR-7
     - ``LANES`` chosen by cell count alone gives 9 lanes, a 4-bit group and a 13-bit flow tag against a 14-bit ``s_axis_tuser``, or 7 lanes at 18.3 cycles a match.
     - high
     - ``LANES`` is 8 or 9, every width follows from it, and an event of a group without a lane is answered at once with the flag.
     - Trial synthesis record (R01)
   * - DR-8
     - The kit's macro views OR a write into the old word, so a bank row rewritten after 1,024 rows holds the OR of two beats.
     - medium
     - Own macro models with plain write semantics for simulation.
     - Bench run ``window`` and every run past 1,024 rows
   * - DR-9
     - Stream power estimated at about 50% of full load against 40%, from ungated skids and hold buffers on bank write data.
     - medium
     - Skid entries gated by their own loads, macro clocks planned about 60 ps early, and a power budget a unit.
     - Power ratio script on the routed netlist
   * - DR-10
     - At full stream rate an event queued nine deep finds its rows overwritten and comes back flagged.
     - medium
     - ``ev_ready`` falls while the incoming event's ring holds ``RING_LIMIT`` events. R2-1 sets its reset value.
     - Bench run ``burst`` (deep burst in one group)
   * - DR-11
     - IR drop judged against 3% at workload power passes a drop between 2.4% and 3%.
     - medium
     - The limit at workload power is 2.4%, with macro power at the highest measured enable rate.
     - Sign-off IR check with bump sources
   * - DR-12
     - The first step needs the table read issued in cycle 5, so the steps take cycles 6 to 133.
     - low
     - Latency table corrected.
     - Bench run ``basic`` (latency of 136 cycles, at most 140)
   * - R2-1
     - With ``RING_LIMIT`` at 8, an event accepted as the eighth of its ring reaches its lane 1,024 cycles later at full load, finds its rows overwritten and comes back flagged. The throughput goal still passes.
     - high
     - ``RING_LIMIT`` resets to 4, so the last row is read about 770 cycles after acceptance. The workload run fails on any flagged result.
     - Bench run ``workload``
   * - R2-2
     - Rules ``concat`` and ``cat`` in one group end at one byte. With one start state a lane, both return start 103.
     - high
     - The start state is ``ev_rule[6:0]``, and rules needing different reverse paths differ there.
     - Bench run ``basic`` (two rules, one end byte)
   * - R2-3
     - With 64-byte packets of new flows, the last eight segment starts cover 32 cycles, while events wait at the port for up to 128. Their segment starts are lost.
     - high
     - One segment-start mark for each of the 1,024 window rows, returned with every row read, ends the scan at the first byte of a marked row.
     - Bench run ``flows``
   * - R2-4
     - An 8-byte match in row q is dispatched when q is 1,024 rows old. The prefetch of row q-1 is stale and ends the scan flagged, though row q holds the match.
     - medium
     - A stale grant only marks its buffer, and the scan ends when it needs that row's first nibble.
     - Bench runs ``window`` (stream stopped) and ``stale`` (ages around 1,024 at full rate)
   * - R2-5
     - ``rst_n`` alone during an APB table write clears the selection but not the request, and the write lands in lane 0 row 0. A request still crossing when the core decides, or raised for an access that started during the reset, is served on the cleared registers, and the second answer after the reset can change the response while the APB half samples it.
     - high
     - The core reset raises a notice that the APB half acknowledges once it has seen the core's acknowledge low. The core serves no request and keeps its response until that acknowledge has risen and fallen again, and answers a request still up then with ``PSLVERR`` and no access.
     - Bench runs ``reset`` (core reset at 72 stages of a table write) and ``apb`` (short core resets at every ``clk`` cycle around a register write and a table write)
   * - R2-6
     - In scan capture one clock drives both halves of the APB crossing, but ``func`` times them as asynchronous and ``shift`` fixes ``scan_en``, so crossing hold is never checked.
     - medium
     - The ``shift`` constraints leave ``scan_en`` free, so shift and capture paths are both timed on ``clk``.
     - Sign-off timing in mode ``shift``
