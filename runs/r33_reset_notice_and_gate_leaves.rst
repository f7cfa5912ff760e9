R33 Core reset notice in the APB crossing, gate leaves split, whole back end from a clean build
===============================================================================================

R33 is the first run of the whole committed flow from an empty build on this machine: ``make back-end THREADS=10`` on 045e707 (synthesis to views), then ``signoff run`` with ``-j 7 --record`` beside our own checks at 3 threads.
It carries two changes against R32.

The RTL change
--------------

A case worked through the APB crossing showed that the core half decided once, three cycles after its reset ended, whether a request had been pending across the reset.
A write whose setup phase is sampled while ``rst_n`` is low raises its request one ``pclk`` edge later and needs two more ``clk`` edges to cross, so it often arrived after that decision and was served on the cleared registers: ``RING_LIMIT`` read 9 afterwards, and a ``TABLE_COMMAND`` wrote the cleared ``TABLE_DATA`` into lane 0 row 0.
After the reset the core also answered the pending request again and reloaded its response in the edge in which ``acknowledge`` rose, while the APB half could still hold the synchronized acknowledge of the answer before the reset and sample the response as it changed.

Now the core reset sets a notice flop, which the APB half synchronizes and acknowledges once it has seen the core's acknowledge low.
The core clears the notice on that acknowledge, serves nothing until the acknowledge has fallen again, answers a request still up then with ``PSLVERR`` and no access, and leaves its response register alone until then.
The interface allows 10 ``pclk`` cycles after ``rst_n`` rises in which a new access can be refused.

The ``apb`` run now ends with a sweep of core resets of 3 and 7 cycles at every ``clk`` cycle around a ``RING_LIMIT`` write and a ``TABLE_COMMAND`` write.
On b94bbf4's RTL the run stops at its first access after a core reset::

   BENCH FAIL access to 000 in the first pclk cycle after the core reset got no PSLVERR (test apb, cycle 169, 150.3 ns)

and with every error counted it reports 451 failures, among them writes started with ``rst_n`` low and answered OKAY, and writes in progress at the fall that were performed after the reset on the cleared registers.
On 045e707 every run passes, and the sweep reads::

   reset sweep of    RING_LIMIT, refused/served: 11/0 started with rst_n low, 39/50 in progress at the fall, 25/0 started after the rise, 0/11 answered before the reset
   reset sweep of TABLE_COMMAND, refused/served: 10/0 started with rst_n low, 40/50 in progress at the fall, 25/0 started after the rise, 0/11 answered before the reset
   reset sweep: 272 trials, 20 answered while rst_n was low, 9 refused table writes already performed

The 20 answers during the reset belong to writes performed before ``rst_n`` fell, and the 9 refused table writes had been performed, both of which the interface allows.
Synthesis gave 58,046 cells (57,634 in R32), and the fixed core is 52.2% full.

The tree change
---------------

R32's only open misses came from one BUFx8 leaf that the tree builder had hung on the clock pins of 43 crossbar group gates over 103 fF of wire.
The tree stage's leaf repair split only leaves of registers, so it now also splits a leaf whose sinks are all clock gates.
It split 35 leaf nets into 71 clusters, and on the tree stage's placement estimate the worst gate clock pin read 141.6 ps, with no net left driving more than 9 gate clock pins.
The ECO's check of register clock pins read 139.3 ps at most before its own leaf split, against 339 ps in R32.

Stages
------

Our own figures (setup at SS and hold at FF in ``func`` unless named, on each stage's own parasitics)::

   cts                setup  -14.2 (2)    hold -27.2 (7)
   shift_hold         shift hold 5.0
   global_route       setup    0.6 (0)    hold -33.3 (117)   overflow 0
   route              setup  -43.3 (93)   hold -39.7 (286)   0 router violations
   eco                setup    1.9 (0)    hold -19.3 (8)     register clock pins up to 112.6 ps
   patch_func         setup    3.5 (0)    hold   3.7 (0)     0 pins over the slew limit
   patch_func2        setup   12.0 (0)    hold   4.5 (0)     0 pins over the slew limit
   patch_shift        shift hold 4.3 (0)                     0 pins over the slew limit

At 10 threads the stages took 9 minutes (tree), 27 (route), 45 (ECO) and 31 to 32 for each patch.

Sign-off
--------

A run of ``--only clocks,electrical`` on the final database first showed both checks passing, failing only on their pending rows, so the rows were removed before the whole run, which ended::

   SIGNOFF PASS kenilworth_mor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass setup/func/SS: 0.003987 ns (at least 0), u_config.select_lane[1]$_SDFFE_PN0P_/QN to u_config.read_word[31]$_DFF_P_/D
   pass hold/func/FF: 0.004288 ns (at least 0), u_writer.entry1_data[119]$_DFF_P_/QN to u_writer.write_data[119]$_DFF_P_/D
   pass port_skew/func/SS/clk: 0.035958 ns (at most 0.0444), ... 0 of 569 port registers over
   pass slew/func/SS: 0 pins over; worst _61858_/A1 0.3012 ns (at most 0.32)
   pass drop/VDD: 1.2674 % (at most 2.4), 8.87 mV at delaybuf_68_clk (238.248, 86.13)

Our own checks all passed (floorplan, four-state reset on the RTL and the final netlist, netlist counts, scan shift through all eight chains, power). The power check read::

   run         window (cycles)  total mW  macro mW  cells mW
   workload      6565-9893        54.927    41.116    13.811
   idle          1634-21633        2.271     1.676     0.596
   stream        1555-9977        22.108    16.843     5.265
   idle / workload standard-cell power 0.043, within the limit 0.15
   stream / workload standard-cell power 0.381, within the limit 0.40

The netlist check counted 7,455 SLVT cells of 64,821 (11.5%) and 98.98% of the flops behind clock gates.

The DRC deck ran on 108 of the die's 540 windows, as in every run, and markers in the 15 rules that stock blocks also break are not judged.
The same three mutants survive as before.

.. list-table::
   :header-rows: 1

   * - Check
     - R32
     - R33
   * - Setup, func SS
     - +1.1 ps
     - +4.0 ps
   * - Hold, every mode and corner
     - +0.5 ps
     - +4.3 ps
   * - Port registers from the mean, SS
     - 79.3 ps (3 over)
     - 36.0 ps (0 over); 36.3 at TT, 38.1 at FF
   * - Slew over 320 ps, SS / TT / FF
     - 22 / 18 / 19
     - 0 / 0 / 0 (worst 301 ps)
   * - Clock-pin slew, TT
     - 48.1 ps
     - 46.9 ps
   * - IR drop, VDD
     - 1.55%
     - 1.27%
   * - Stream / workload cell power
     - 39.2%
     - 38.1%
   * - Idle / workload cell power
     - 4.4%
     - 4.3%
   * - Cells, cell area
     - 65,338, 9,924 um2
     - 64,820, 9,865 um2
