Release 2.1
===========

Release 2.1 is release 2.0 with three faults of the RTL mended and the documents corrected, laid out again as route-14 and signed off in both configurations: 80 MHz against the specification's limits (``signoff/cpa_slice.toml``) and 100 MHz against the grade's (``signoff/cpa_slice_100mhz.toml``). The pins, the pin order, the outline, the macro placement, the reserved tracks and the LEF abstract stay as release 2.0 has them. Release 2.1 is signed off at commit 71fb69f: run full-23, ``make -j8 signoff`` from a clean clone, ended ``SIGNOFF PASS`` in both configurations and exited 0.

RTL
---

.. list-table::
   :header-rows: 1

   * - Fault of release 2.0
     - Mend
     - Case that fails on release 2.0 and passes on release 2.1
     - Record
   * - A write of ``CARRIER`` or of the set phase waiting for its slot at the engine's memory port was overwritten or dropped by the next memory access at a frame start close to its ``R``
     - the executor issues nothing while such a write waits (``reg_busy``)
     - ``make port-write-case`` (twenty writes, each followed by an access from ``R - 1`` to ``R + 4``), ``make port-access-sweep``
     - *Host writes at the engine's memory port*, runs port-1 to port-6
   * - After a restart of ``w`` the arbiter could take a newer result first, since it ranked heads by the ring order of their carriers
     - each result carries its closing slot modulo 256, and the smallest is taken, lane 0 first among equal ones
     - ``make take-order-case``
     - *Take order and queue depth*, runs queue-1 to queue-5
   * - A restart just after a frame boundary gave one lane three closings within eight edges, and its two-entry queue dropped a result
     - each lane's queue holds four results
     - ``make queue-drop-case``; the search ``make queue-occupancy`` (two lanes: at most four waiting, 36 edges the longest wait) and its bad case at depth 2
     - *Take order and queue depth*, run queue-1

The reference model took the oldest result already and did not lose the write. Its queue depth follows the RTL, its executor waits behind a write as the RTL does, and a flagged result now reports ``theta`` as it stands after ``T + 2``, as the RTL reads it (``make flagged-theta-case``). The twelve locked vectors and the grade's twelve regenerate byte-equal. The lockstep against release 1.3 is equal at every port in every cycle on the held and the grade's runs, on the RTL and on the final netlist, since none of them reaches the three faults. Synthesis gives 72,957 cells, 275 more than release 2.0, of which 526 more are registers.

Layout
------

Route-14 is a new run of release 2.0's flow, unchanged, on the new netlist: the same floorplan, macros, pins, reserved tracks, supply joins, port buffers and designed ``clk`` tree. No ECO was used. The flow's reports on route-14 against those on route-13:

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - Route-13
     - Route-14
   * - ``clk`` setup at 10 ns, ss (``func``)
     - +0.343 ns
     - +0.467 ns
   * - ``clk`` setup at 12.5 ns, ss (``func``)
     - +1.476 ns
     - +1.889 ns
   * - hold, ff
     - +0.075 ns
     - +0.044 ns
   * - converter ports at 6.5 ns (input setup, input hold, output setup)
     - +0.11, +1.38, +2.14 ns
     - +0.45, +1.60, +2.36 ns
   * - converter ports at 8.1 ns
     - +1.01, +1.38, +3.04 ns
     - +1.35, +1.60, +3.26 ns
   * - latest ``clk`` register, mean
     - 3.087 ns, 2.893 ns
     - 3.035 ns, 2.818 ns
   * - ``clk`` port registers from the mean (bound 0.20 ns)
     - 0.139 ns
     - 0.161 ns
   * - spread of the ``clk`` registers (release 1.2's target 0.30 ns)
     - 0.376 ns
     - 0.583 ns
   * - routed utilization with taps (target 46%)
     - 49.36% (run util-1)
     - 50.61% (run util-2)
   * - shapes on reserved tracks in the strips at the SRAM pin edges, elsewhere
     - 121, 0 (run comply-1)
     - 118, 0 (run comply-2)

The figures come from ``make flow-report``, ``make flow-report-80mhz``, ``make check-cnv-ports``, ``make clock-report``, ``make utilization`` and ``make compliance`` on route-14 at commit 71fb69f, and again in full-23. Run util-2 and comply-2 are those two checks on route-14. Route-14's DEF has md5 4d569451 in the working build and in full-23.

Sign-off
--------

Run grade-2, the sign-off command at 100 MHz on route-14 before its figures were recorded, passed 29 groups and failed ``record``:

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail cell_area_um2: 1.0858e+06, recorded as 1.0582e+06 (within 2.12e+04)
           fail excepted_endpoints: 21322, recorded as 20146 (within 0.02)
           fail timed_endpoints: 99790, recorded as 96477 (within 1.93e+03)

The four-entry queues add 526 registers, and with them cell area and endpoints beyond 2% of route-13's. Runs rec-3 (100 MHz) and rec-4 (80 MHz), full runs of the sign-off command with ``--record`` on route-14, renewed ``runs/signoff.csv`` and ended ``SIGNOFF PASS cpa_slice_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and ``SIGNOFF PASS cpa_slice: 29 passed; ...`` in the same form. Their figures at 100 and 80 MHz: setup +0.627 and +1.885 ns, hold +0.027 ns at ff in both (route-13: +0.065 ns), workload power 116.98 and 93.40 mW, drop 0.85% and 0.68% on ``vccd1``, line and branch coverage 99.6% and 98.2%, 99.5% and 97.4%, mutants 27 of 30 and 19 of 20 in both.

Run full-23
-----------

Run full-23 was ``make -j8 signoff`` as one command from a clean clone of commit 71fb69f beside the locked files, with an empty build folder, in 64 minutes. It built route-14 with the same DEF (md5 4d569451) and netlist (md5 7a983488) as the working build, passed every project check of both grades with its bad case, and ended:

.. code-block:: text

   lockstep release-1.3: 12 passed, 0 failed
   lockstep release-1.3-grade: 12 passed, 0 failed
   lockstep netlist: 12 passed, 0 failed
   lockstep netlist-grade: 12 passed, 0 failed
   MISS routed utilization 50.61% > 46.00%, 1122346 um2 of cells (36574 um2 of them taps, 48.96% without) over 2217755 um2 of core outside the macros, listed: ...
   MISS reserved met4 tracks 118 shapes on reserved tracks of 71205 checked, 118 in the strips at SRAM pin edges and 0 elsewhere, listed: ...
   548 port arcs compared, 0 optimistic in the model, 0 worst paths through an SRAM, 0 problems
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off command exit 0 at 80 MHz, 0 at 100 MHz; project checks passed

Its sign-off figures equal those of rec-3 and rec-4. The bench's simulation took 34 s at 80 MHz and 37 s at the grade, against 49 s in the record runs, which shared the machine with a CI run.

Release runs
------------

The release runs rel-2.1-80 and rel-2.1-100 (``--release -j 6`` in the working build, on 45 inputs each whose hashes equal full-23's but for the GDS, whose records differ only in timestamps) ended ``SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 39 minutes and ``SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 40 minutes.

What stays open
---------------

Routed utilization (50.61%) and the reserved tracks in the strips (118 shapes) are listed misses of the project's own checks (``tests/cases/listed_misses.tsv``). Three lanes at D = 16 can drop results under recurring restarts (weakness W14). The flush term of 5 T + 19 H rests on sweeps (weakness W10). The mutant at bit 7 of the arbiter's stamp difference survives the held runs (weakness W2). Release 1.2's clock spread and latest tap targets stay missed.
