Release 2.0
===========

Release 2.0 is one layout of the slice for two speed grades: 80 MHz against the specification's limits (``signoff/cpa_slice.toml``) and 100 MHz against the grade's limits (``signoff/cpa_slice_100mhz.toml``). The outputs at every port in every cycle, the 25-cycle latency, the pins, the pin order, the outline, the reserved tracks and the LEF abstract stay as release 1.3 has them. This record gathers the runs that built it. Release 2.0 is signed off at commit 95a3f64 in both configurations: run full-22 (``make -j8 signoff`` from a clean clone, exit 0) and the release runs rel-2.0-80 and rel-2.0-100 ended ``SIGNOFF PASS``.

Fold and vectors
----------------

Release 1.3's ECO series was applied to the source (commit db3402e), and the folded model's vectors are byte-equal to the locked ones. The model took the core and host periods as parameters and wrote the grade's twelve runs at 9.95 and 20 ns (*The 100 MHz grade's vectors*, runs gv-1 and gv-2). The first bench at 9.95 ns failed three reset runs where a host edge ties a ``clk`` edge, which the model stepped one side first; with both sides sampled before either commits, the bench passed 16 of 16 (gv-2). No RTL had changed by then, nor has it since.

Path list
---------

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst ``clk`` setup at 10 ns, ss
     - Endpoints below 0
     - Run
   * - route-10 (release 1.3's layout, synthesized at 12.5 ns)
     - -2.019 ns
     - 2,727 in 19 units
     - pl-1
   * - folded RTL synthesized at 10 ns, placed
     - +0.248 ns
     - 0
     - pl-2
   * - route-13, routed and extracted
     - +0.343 ns
     - 0
     - route-13

Synthesis and repair against the 10 ns constraints closed every path that route-10 missed, so no report line called for an RTL change and none was made. The restructurings that the plan allowed were not needed. Release 2.0's RTL is release 1.3's, and the lockstep against release 1.3's copy is equal on the RTL by construction and on the final netlist by simulation (*Path list at 10 ns*).

Layout
------

Route-13 keeps route-10's floorplan, macro placement, pins and reserved tracks, and rebuilds release 1.2's designed ``clk`` tree on the new placement. Two changes came with it. The SRAM rings are joined at all four corners by met3 stubs into both bands and via3 to the flanking straps, which took the worst drop at the grade's macro charges from 2.86% to 0.75% with the straps and supply pins unchanged (*Supply joins into the SRAM rings*, runs ir-1 to ir-3). A free front before each output pin keeps the port buffers at their pins, so that the Liberty model is not early (*Path list at 10 ns*, section Route-13).

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz grade
     - 80 MHz
   * - ``clk`` setup, ss, ``func`` (flow)
     - +0.343 ns
     - +1.476 ns
   * - hold, ff
     - +0.075 ns
     - +0.075 ns
   * - converter ports (input setup, hold, output setup)
     - +0.11, +1.38, +2.14 ns at 6.5 ns
     - +1.01, +1.38, +3.04 ns at 8.1 ns
   * - latest ``clk`` register, mean
     - 3.087 ns, 2.893 ns
     - the same tree
   * - ``clk`` port registers from the mean
     - 0.139 ns (bound 0.20 ns)
     - 0.139 ns (bound 0.25 ns)
   * - static drop, worst rail
     - 0.75% (ir-2, estimate)
     - 0.68% (ir-3, estimate)

Sign-off runs
-------------

Run full-21 was ``make -j8 signoff`` in a clean clone of commit d56421b beside the locked files. It rebuilt route-13 byte for byte (DEF md5 d15ebbe4, netlist 9d924162), and the lockstep passed on every set: release 1.0.2 on release 1.2's runs 12 of 12, release 1.3 on the held runs 12 of 12 and on the grade's runs 12 of 12, and the final netlist against release 1.3 12 of 12 on each set. Its project checks failed at the routed netlist proof's bad case: the first NAND of route-13's netlist is a repair cell whose fan-out reaches a clock gate, and 2,161 points differed against the 336 registers that its judge counts. The bad case now takes its NAND from the converter interface, and on route-13 it then ended inconclusive with every listed point in that gate's fan-out, as required (commit 8d52c4b). The LEF abstract was equal to release 1.0.2's.

Its sign-off command on ``signoff/cpa_slice.toml`` passed every group but the record, whose figures were still route-10's:

.. code-block:: text

   figures: bench_dac_latency_cycles=25 bench_carrier_samples_per_cycle=2 synth_cells=72676 ... power_mw=92.762
     period_ns=12.5 setup_slack_ns=1.4733 hold_slack_ns=0.065047 ... max_delays_ns=12.5
   SIGNOFF FAIL cpa_slice (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its run of the 100 MHz configuration was stopped, since run grade-1 had already given it.

Run grade-1 was ``signoff run signoff/cpa_slice_100mhz.toml`` on route-13 in the working build at the same commit (48 min at 6 jobs). Every group passed but the record, which had no row for the new configuration:

.. code-block:: text

   figures: bench_dac_latency_cycles=25 bench_carrier_samples_per_cycle=2 synth_cells=72676 die_area_um2=3.7999e+06
     core_area_um2=3.7373e+06 cell_area_um2=1.0582e+06 wire_length_um=4.1442e+06 power_mw=116.21 period_ns=10
     setup_slack_ns=0.56006 hold_slack_ns=0.065047 timed_endpoints=96477 exceptions=16 excepted_endpoints=20146 max_delays_ns=10
   SIGNOFF FAIL cpa_slice_100mhz (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Among them: drc 3 of 3, lvs 11 of 11, ir 2 of 2, gatesim 24 of 24, mutants 2 of 2, coverage 3 of 3, clocks 16 of 16, goals 6 of 6 (power 116.21 mW against 127.7 mW).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - 100 MHz (grade-1)
     - 80 MHz (full-21)
   * - setup slack, both modes, ss, tt, ff
     - +0.560 ns
     - +1.473 ns
   * - hold slack
     - +0.065 ns
     - +0.065 ns
   * - workload power
     - 116.21 mW (limit 127.7)
     - 92.76 mW (limit 102.2)
   * - cells synthesized
     - 72,676 (limit 76,000)
     - 72,676
   * - static drop, ``vccd1`` and ``vssd1`` (estimate)
     - 0.85%, 0.82%
     - 0.68%, 0.66%
   * - every ``set_max_delay``
     - 10 ns
     - 12.5 ns

The record rows of both configurations were then written by ``--only bench,size,placement,routing,power,slack,sdc,exceptions,constrained --record`` (runs rec-1 at 100 MHz and rec-2 at 80 MHz).

Release runs
------------

Run full-22 was ``make -j8 signoff`` as one command in a clean clone of commit 95a3f64 beside the locked files, with an empty build folder, in 94 minutes. It rebuilt route-13 byte for byte (DEF md5 d15ebbe4, synthesized netlist md5 14a83e71, both equal to the working build's), and ended:

.. code-block:: text

   lockstep release-1.0.2: 12 passed, 0 failed, 38.1 s
   lockstep release-1.3: 12 passed, 0 failed, 70.4 s
   lockstep release-1.3-grade: 12 passed, 0 failed, 65.3 s
   lockstep netlist: 12 passed, 0 failed, 92.5 s
   lockstep netlist-grade: 12 passed, 0 failed, 117.1 s
   PASS INCONCLUSIVE (exit 2): 33 compare points differ, the 16 listed all in the fan-out of u_cnv_if._330_ (33 registers)
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS total 116.213 mW matches the report's power_mw within 0.01 mW
   sign-off command exit 0 at 80 MHz, 0 at 100 MHz; project checks passed

Every project check of both grades passed with its bad case: the routed netlist's proof, the lockstep on the RTL and the final netlist, scan shift through eight chains, four states, compliance, the converter ports at 8.1 and 6.5 ns, the clock reports at both grades (34 passed each), the Liberty comparison, the four-copy trial, the LEF abstract and the power breakdowns of both power runs.

The release runs were ``signoff run signoff/cpa_slice.toml --release -j 6`` (rel-2.0-80, 48 min) and ``signoff run signoff/cpa_slice_100mhz.toml --release -j 6`` (rel-2.0-100, 44 min) in the working build, whose route-13 was built from the same sources. Each read 45 inputs, and every hash equals full-22's but the GDS's, whose records differ only in the library and structure timestamps. Neither needed ``--record``, since no recorded figure moved:

.. code-block:: text

   rel-2.0-100
   PASS  bench        16 of 16 items passed, 49 s
   PASS  slack        45 of 45 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 2002 s
   PASS  ir           2 of 2 items passed, 2304 s
   PASS  gatesim      24 of 24 items passed, 2578 s
   PASS  mutants      2 of 2 items passed, 2659 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

   rel-2.0-80
   PASS  bench        16 of 16 items passed, 117 s
   PASS  slack        45 of 45 items passed, 374 s
   PASS  lvs          11 of 11 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 2051 s
   PASS  gatesim      24 of 24 items passed, 2730 s
   PASS  mutants      2 of 2 items passed, 2840 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - 100 MHz (rel-2.0-100)
     - 80 MHz (rel-2.0-80)
   * - setup slack, both modes, ss, tt, ff
     - +0.560 ns
     - +1.473 ns
   * - hold slack, ff
     - +0.065 ns
     - +0.065 ns
   * - ``clk`` port registers from the mean, ss
     - 0.130 ns
     - 0.130 ns
   * - ``clk`` latency, mean
     - 2.944 ns
     - 2.944 ns
   * - workload power
     - 116.21 mW (limit 127.7)
     - 92.76 mW (limit 102.2)
   * - static drop, ``vccd1`` and ``vssd1`` (estimate)
     - 0.85%, 0.82%
     - 0.68%, 0.66%
   * - line and branch coverage
     - 99.6%, 98.2%
     - 99.5%, 97.5%
   * - mutants, main and control draws
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - cells synthesized
     - 72,676 (limit 76,000)
     - 72,676

The three surviving mutants are those of release 1.3 and weakness W2: survivor 27 inverts the port-1 clock of the loop state memory, survivor 28 holds the frame flywheel flag at 0, and survivor 93 holds the engine's fit-issue term at 1. The route-13 design area is 2,614,404 um2 with the SRAMs, 70% of the core (the router's log).

Open
----

- The held bench's flush term (assertion + 5 T + 15 H) does not hold at the grade. At 9.95 and 20 ns the sweep seq-5 found returns up to 57.5 ns after it, and the RTL returned on the model's edge in the six worst sequences, five of them after the term (*The 100 MHz grade's vectors*, run seq-5). The interface gives the grade assertion + 5 T + 18 H from that sweep alone, and ``make grade-flush`` holds the six sequences to it with at least 2.5 ns to spare (run flush-1, *Design review*, weakness W10). No bound is derived, and host resets in a flush were not swept at the grade.
- The grade's twelve bench runs took 45 s of simulation in rel-2.0-100, over the 40 s above which the sign-off command notes that gatesim and mutants slow down.
- Release 1.2's own clock targets stay missed on route-13 (clock report of full-22): spread 0.376 ns against 0.30 ns, routed arrival up to 0.251 ns after the estimate against 0.1 ns, latest tap 2.147 ns against 1.5 ns. The latest register, 3.087 ns, meets its 3.2 ns target.
