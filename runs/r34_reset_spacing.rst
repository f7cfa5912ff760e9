R34 Spacing of two core resets
==============================

R34 is an RTL simulation of two ``rst_n`` pulses close together, run on the RTL of 0b07f78 (the same as 045e707) with Verilator and our macro models.
It decided the least high time of ``rst_n`` that the interface now states, 10 ``pclk`` cycles, and changed no RTL, test or layout.

Cause
-----

The core clears its reset notice when it sees the APB half's acknowledge high after the reset, and leaves its settling state when that acknowledge falls.
If a second reset comes before the APB half has dropped its acknowledge of the first notice, the second notice is cleared as soon as the second reset ends, and the settling state ends on the fall of the old acknowledge.
There is then no handshake for the second reset, so a write in the first ``pclk`` cycle after it is served on the cleared registers and answered OKAY.
A write started while the second pulse is low is still refused in simulation, but only because its request and the falling acknowledge reach the core in the same ``clk`` edge through separate synchronizers, which silicon does not promise.

The sweep
---------

A scratch testbench, not kept in the repository, wrote ``RING_LIMIT`` = 5, pulsed ``rst_n`` twice, and wrote ``RING_LIMIT`` = 9 with its setup phase sampled 0.5, 3.3, 6.1 or 9.2 ns after the second rise.
The first pulse was 3 or 7 ``clk`` cycles or 123 ns long, the second 3 or 9 ``clk`` cycles, and the gap between them ran from 1 to 150 ``clk`` cycles in steps of one.
A trial failed when the write was answered OKAY or ``RING_LIMIT`` read anything but its reset value 4 afterwards.

.. list-table::
   :header-rows: 1

   * - Gap (``pclk`` cycles)
     - Trials
     - Failures
   * - 0 to 1
     - 264
     - 9
   * - 1 to 2
     - 264
     - 52
   * - 2 to 3
     - 264
     - 22
   * - 3 to 4
     - 264
     - 51
   * - 4 to 5
     - 288
     - 100
   * - 5 to 6
     - 264
     - 9
   * - 6 to 10
     - 1,080
     - 0
   * - 10 to 14
     - 912
     - 0

The longest failing gap was 53.5 ns, after a first pulse of three ``clk`` cycles::

   FAIL w1=2.7 w2=2.7 delta=0.5 gap=53.5 ns: err=0 ring_limit=9

Fix
---

The plan derives about 9 ``pclk`` cycles as the handshake's worst case after ``rst_n`` rises, so the interface and the integration notes now require ``rst_n`` to stay high for at least 10 ``pclk`` cycles before it falls again.
The bench's reset trials already start at least 10 ``pclk`` cycles after the previous release, and it fails a trial that does not.

Not checked
-----------

The sweep covered one ``pclk`` phase per gap step and no APB traffic other than the one write.
The random bench (``tb/run_random.sh``) still draws core resets without this spacing, about once in 600 resets at its 1 ns clock, and was not changed.
