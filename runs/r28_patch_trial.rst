R28 Trial of the patch stages on R23's ECO database
====================================================

R28 ran the first versions of the two patch stages (``patch_shift``, then ``patch_func``) on R23's ECO database, at 6 threads, in a scratch copy of the checkout, beside R27, then the final stage and ``signoff run --only slack`` (4 jobs).
It asked whether repairs on the extracted wires of a routed database survive the route that follows them.

Routing
-------

The first try kept the wires of the unchanged nets, took them off only the 453 nets whose pins had changed, and ran ``detailed_route``.
The router assigned tracks to every net again (``Done with 324471 vertical wires``), stood at 2,713,881 violations after its first pass, printed 2,521 ``checkConnectivity break`` errors and stopped.
The stage now takes every signal wire off and routes the whole block along the guides, which the unchanged nets keep: the first pass then ended with 27,004 violations and the fifth with 0, as in the route stage.

An earlier try started the incremental global route after ``remove_fillers`` had run on the loaded parasitics, and every repair stopped with ``EST-0104 inconsistent parasitics state``; the fillers now go before the parasitics are estimated.

Results
-------

Our own figures (extracted in the stage, setup at SS, hold at FF)::

   patch_shift_before shift  hold WNS   -23.4 TNS   -266.5 (31)
   patch_shift        shift  hold WNS     4.9 TNS      0.0 (0)
   patch_func_before  func   setup WNS -110.2 TNS -7642.9 (226)  hold WNS 4.9
   patch_func         func   setup WNS    3.5 TNS      0.0 (0)   hold WNS 8.7

``signoff run --only slack`` on the result::

   fail setup/func/SS: -0.003326 ns, ev_valid to u_queue.u_head_gate.u_cell/ENA; 1 of 26662 endpoints miss
   fail hold/shift/FF: -0.039864 ns, g_bank[3].u_bank_observe.address_parity$_DFF_P_/QN to u_crossbar.g_bank[2].g_group[0].group_marks[2]$_DFFE_PP_/SI; 4 of 38961 endpoints miss

Hold in ``func`` passed at every corner (R26: -21.3 ps at FF over 24 endpoints), and shift hold fell from 36 endpoints to 4.

Diagnosis
---------

- The shift patch's hold repair put two HB4xp67 cells (111 and 135 ps at SS) on the functional path from ``u_queue.root_running`` to lane 7's request gate enable, which then missed setup by 110.2 ps in ``func``. The shift mode's 10 ns period lets hold repair slow any path. The stage now repairs only the paths that the functional mode does not time (into scan inputs, from the APB registers, from the inputs), with a false path for the rest in its own session.
- The 4 shift misses left are observe flops into scan inputs. The observe gates take ``test_mode`` on their enables, and OpenSTA passes no rising edge through a clock gate whose enable is held at 1, so with ``test_mode`` held the observe flops were untimed in the stage while sign-off timed them. The stage now releases ``test_mode`` for its hold repair.
- Setup repair could not shorten ``ev_valid`` to the queue's head gate enable, and our extraction read +3.5 ps where sign-off read -3.3 ps.
