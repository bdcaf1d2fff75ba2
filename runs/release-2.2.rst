Release 2.2
===========

Release 2.2 mends the loss of results with three lanes, a configuration that is not built. With two lanes the RTL synthesizes to the netlist of release 2.1 byte for byte, so the layout is route-14 unchanged, and it was signed off again from a clean clone in both configurations.

Fault and mend
--------------

With three lanes at D = 16, strobes alternately 13 and 19 edges apart (a mean of 16, the rated converter rate) restart the frame at every strobe, and each lane closes carrier 0 or 1 at almost every frame start: about nine results of the three lanes in every 32 edges, against 6.4 takes at ``A + 5m``. The four entries of each lane queue filled within eight strobes of the pattern, and a result that found its queue full was dropped. No depth would hold them while the engine takes one result every five edges.

Every result beyond one per frame and lane is partial, since only a window of D frames without a restart is clean. A flagged result needs rotation A, its ``theta`` and two telemetry words, and the four CORDIC operations of a result leave issue slot 2 free. With three lanes the engine therefore takes, with a flagged result of a carrier other than 15, the oldest such result at the head of another lane. The second result of the pair is rotated in slot 2 at ``T + 7``, reads ``theta`` in place of word 1 (which a flagged first result does not use) and writes its telemetry words at ``T + 50`` and ``T + 52``, between those of the first result and those of the next take. ``ALPHA`` and ``TAU`` are those in force after ``T``, as for the first result. The pair logic is generated only for ``LANES > 2``.

The reference model takes pairs in the same way. Its link decoded the carrier, table and history regions and sized the telemetry frame for two lanes only, so a three-lane run stopped when lane 2 read a table that the model had refused to write (run lanes3-1). Both now follow ``LANES``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Result
   * - lanes3-1
     - ``make lanes3-drop-case`` with the model of fb1a7c5
     - the model stopped: lane 2 reads table word 0, never written, at clk edge 27081
   * - lanes3-2
     - the same with a copy of that model widened to three lanes, no pairs
     - both RTLs pass; the model notes eight drops, the first lane 2's carrier 1 entering at ``A + 27906``
   * - lanes3-3
     - the same with a stand-in for the pair take in the model copy
     - no drop; fb1a7c5's RTL fails, ``telemetry pass 3 word 42 is fb4c09ad, expected 3639c283``
   * - lanes3-4
     - ``make lanes3-drop-case`` at 353a18e
     - mended RTL ``BENCH PASS``; fb1a7c5's ``BENCH FAIL: 4 errors``, first at clk edge 28483 on the same telemetry word (lane 1's carrier 4, whose result fb1a7c5 drops); the model notes no drop, and the guard on the model's drop notes failed with a model copy that takes no pairs
   * - queue-6, queue-7
     - ``make queue-occupancy``, ``make queue-occupancy-bad`` (``runs/queue-1.rst``)
     - three lanes with pairs: at most 4 results in a queue and a wait of 43 edges at D = 16 and with writes that change D, 2 and 29 edges at D = 32 to 256; a depth of 3 fails; two lanes give queue-1's figures
   * - queue-8
     - ``make queue-lanes3-probe`` at c8ffb1b, three seeds of about 475 strobe faults
     - mended RTL: about 11,550 takes each, 3,462 to 3,551 of them second results of pairs, none out of order, none dropped, longest wait 33 to 38 edges; 509c36a's RTL: 93 to 116 dropped, as in queue-2
   * - syn-4
     - ``make synth`` of two lanes at 5666532 and again at 353a18e
     - netlist md5 7a983488 both times, equal to route-14's
   * - syn-5
     - ``make synth SYN_LANES=3`` at 353a18e
     - 95,188 cells, 27,043 of them registers, by the synthesis report's count
   * - syn-6
     - ``make synth SYN_LANES=3`` at fb1a7c5
     - 92,655 cells, 26,440 of them registers
   * - cov-1
     - ``signoff run signoff/cpa_slice.toml --only lock,design,bench,coverage`` at 353a18e
     - lines 99.49%, branches 97.46%
   * - full-24
     - ``make -j6 signoff`` from a clean clone of 5666532, 73 minutes
     - ``SIGNOFF PASS`` at 80 and 100 MHz, every project check passed, netlist md5 7a983488 and DEF md5 4d569451

Sign-off
--------

Run full-24 was ``make -j6 signoff`` as one command from a clean clone of commit 5666532 beside the locked files, with an empty build folder, in 73 minutes. It rebuilt route-14 with release 2.1's netlist (md5 7a983488) and DEF (md5 4d569451):

.. code-block:: text

   lockstep release-1.0.2: 12 passed, 0 failed, 23.9 s
   lockstep release-1.3: 12 passed, 0 failed, 38.9 s
   lockstep release-1.3-grade: 12 passed, 0 failed, 41.2 s
   lockstep netlist: 12 passed, 0 failed, 82.9 s
   lockstep netlist-grade: 12 passed, 0 failed, 63.0 s
   MISS routed utilization 50.61% > 46.00%, 1122346 um2 of cells (36574 um2 of them taps, 48.96% without) over 2217755 um2 of core outside the macros, listed: ...
   MISS reserved met4 tracks 118 shapes on reserved tracks of 71205 checked, 118 in the strips at SRAM pin edges and 0 elsewhere, listed: ...
   548 port arcs compared, 0 optimistic in the model, 0 worst paths through an SRAM, 0 problems
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off command exit 0 at 80 MHz, 0 at 100 MHz; project checks passed

Its sign-off figures equal full-23's: setup +1.885 ns at 80 MHz and +0.627 ns at 100 MHz, hold +0.027 ns at ff, power 93.40 and 116.98 mW, drop 0.68% and 0.85% (estimates), mutants 90% (survivors 2, 27, 28 and 93, as in release 2.1). Coverage at 80 MHz read 99.18% of lines and 97.20% of branches against full-23's 99.5% and 97.4%, since the arbiter's pair choice, written as logic gated by a constant, left two branches that two lanes never take. In commit 353a18e the choice moved into a generate branch of its own, which the sign-off command does not count, and run cov-1 read 99.49% and 97.46% again with the same netlist.

Run full-25 was the same command from a clean clone of commit 6edb419, in 73 minutes, beside CI run ci-24. It rebuilt the same netlist and DEF, and its lockstep, listed misses, Liberty comparison and verdicts read as full-24's above:

.. code-block:: text

   lockstep release-1.3: 12 passed, 0 failed, 41.3 s
   lockstep netlist: 12 passed, 0 failed, 62.0 s
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off command exit 0 at 80 MHz, 0 at 100 MHz; project checks passed

Its figures equal full-23's, with coverage at 99.49% of lines and 97.46% of branches at 80 MHz and 99.61% and 98.16% at 100 MHz, and mutants at 90% (27 of 30) and 95% of the control mutants in both configurations.

The release runs rel-2.2-80 and rel-2.2-100 (``signoff run --release -j 6``, each with its own ``--out``, in full-25's build, side by side) read 45 inputs each, whose hashes equal full-25's, and ended ``SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and ``SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 38 and 39 minutes.

CI run ci-24, ``bash .ci/run`` on a clean clone of 6edb419 with an empty HOME, ended ``ci: 41 passed, 0 failed`` in 17 min 19 s while full-25 shared the machine.

What stays open
---------------

Three lanes are not built, and with or without pairs they exceed the 76,000-cell limit (syn-5, syn-6). The pair logic is checked only with three lanes (lanes3-4, queue-8 and the search), since the sign-off command runs two lanes, where a constant switches it off. The model's plant holds 32 resonators, so lane 2's carriers see no plant response in the three-lane bench. The search's figures are upper bounds (``runs/queue-1.rst``).
