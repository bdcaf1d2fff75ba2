Release 1.2
===========

Release 1.2 is release 1.1 with a designed top for the ``clk`` tree, laid out again from release 1.1's synthesized netlist and placement (both equal byte for byte) on the same outline, macros, pins, straps and reserved tracks. The latest ``clk`` register moved from 3.436 ns to 3.001 ns at the slow corner, 499 ps inside the 3.5 ns limit.  The clean ``make signoff`` (run full-18) passed every project check and the release run (rel-1.2) ended ``SIGNOFF PASS``, both at commit 278b4bc on layout route-10, so the block is **signed off**. Three of the release's own clock targets are missed and stay open (Targets).

What changed
------------

The flow's tree stage now splits the ``clk`` sinks into 24 tap regions between the macro rows, copies each clock gate for each cluster of its registers in a region and drives the cluster through clkbuf_16 shares, and builds a fixed tree of six inverters on every path from the pin to one tap cell a region (``flow/clock_top.tcl``). The builder builds the trees below the taps, and the top cells are then sized so that each tap arrives at the latest region's mean less its own leaf latency (``flow/clock_taps.tcl``). The clock tree ECO after routing keeps its step on the latest register's path and sizes the top cells once more on the extracted wires (``flow/clock_eco.tcl``). *Specification of cpa_slice*, section Clock tree of release 1.2, gives the structure and budgets, and the design review gained rows C1 to C5. Trials cts-9a to cts-9o and the causes behind each change are in runs/route-10.rst.

The port-buffer step also takes a port buffer more than 30 um from its pin as missing, so ``scan_out[0]``, ``[1]`` and ``[6]`` are now driven by a buf_4 13 um from their pins, as every other output is. The project clock report gained the latency by tree level and by region, the top tree's figures, the spread, each register's routed arrival against its placement estimate and the release targets, and it fails on a missing region table, an unparsed line or a region without registers (``make clock-report-bad``).

The synthesized netlist is release 1.1's (md5 537e4973 in full-15 and full-17), the lockstep comparison with release 1.0.2's RTL passed in all twelve bench runs, the mutants stayed at 26 of 30 and 19 of 20, and the LEF abstract equals release 1.0.2's line for line. The scan chains are release 1.1's, since the placement is.

The tree before and after
-------------------------

``clk`` registers by the number of cells from the pin, slow corner, routed and extracted (project clock report on route-9b in full-15 and on route-10 in full-17):

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells from the pin
     - Registers
     - Estimated mean (ns)
     - Routed mean (ns)
     - Routed minus estimated, max (ns)
   * - route-9b
     - 12
     - 966
     - 3.171
     - 3.311
     - +0.275
   * - route-9b
     - 13
     - 10,326
     - 3.171
     - 3.304
     - +0.267
   * - route-9b
     - 14
     - 8,313
     - 3.188
     - 3.310
     - +0.265
   * - route-9b
     - 15
     - 6
     - 3.227
     - 3.271
     - +0.044
   * - route-10
     - 8
     - 802
     - 2.668
     - 2.789
     - +0.234
   * - route-10
     - 9
     - 10,276
     - 2.704
     - 2.827
     - +0.276
   * - route-10
     - 10
     - 7,527
     - 2.718
     - 2.826
     - +0.209
   * - route-10
     - 11
     - 1,006
     - 2.704
     - 2.795
     - +0.194

Route-10 by region (registers routed, earliest, mean and latest, and the tap's arrival):

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Latency (ns)
     - Tap (ns)
   * - channel0 to channel15
     - 736 to 840
     - 2.658 to 2.990, means 2.725 to 2.926
     - 1.614 to 1.980
   * - north0 to north3
     - 731 to 944
     - 2.743 to 3.001, means 2.810 to 2.946
     - 1.754 to 1.843
   * - south0 to south3
     - 838 to 915
     - 2.666 to 2.915, means 2.719 to 2.854
     - 1.626 to 1.756

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target (slow corner unless named)
     - Release 1.2 target
     - Release 1.1 (route-9b)
     - Release 1.2 (route-10)
     - State
   * - latest ``clk`` register
     - at most 3.20 ns, aim 3.0 ns
     - 3.436 ns
     - 3.001 ns
     - met
   * - spread of the ``clk`` registers
     - at most 0.30 ns
     - 0.307 ns
     - 0.343 ns
     - missed
   * - port registers from the mean
     - 0.25 ns
     - 0.078 ns
     - 0.145 ns
     - met
   * - routed minus estimated, every register
     - within 0.1 ns
     - -0.018 to +0.275 ns
     - +0.004 to +0.276 ns
     - missed
   * - ``clk`` tree power, workload
     - at most 17.27 mW
     - 17.27 mW
     - 17.43 mW
     - missed by 0.16 mW
   * - total power, workload
     - at most 91.07 mW (goal 102.2 mW)
     - 91.07 mW
     - 91.23 mW
     - missed by 0.16 mW, goal kept
   * - pin to tap inputs, top tree alone
     - 1.5 ns
     -
     - 1.421 ns
     - met
   * - setup, all corners and modes
     - 0 ns
     - +1.059 ns
     - +0.763 ns
     - met
   * - hold, all corners and modes (read at ff)
     - 0 ns
     - +0.049 ns
     - +0.061 ns
     - met
   * - clock slew at registers, typical corner
     - 150 ps
     - passed
     - 137 ps
     - met
   * - drop, DRC, LVS, antennas, compliance, SRAM pin slew, converter ports, Liberty comparison, four-copy trial
     - their limits
     - passed
     - passed
     - met

Each missed target had three or more attempts, and each stands as an open item with its best figure:

* Spread. Best valid figure 0.343 ns (route-10); cts-9k reached 0.286 ns but broke the clock slew limit at 429 pins. The regions' means lie within 0.23 ns of each other after the clock ECO, and each region spans 0.04 to 0.25 ns, between the branches of different gates (trials cts-9c, cts-9f, cts-9k, cts-9l, cts-9n).
* Routed minus estimated. Best +0.004 to +0.276 ns here; scaling the estimate to the extraction took the mean from +0.147 to +0.085 ns but left the differences 0.30 ns wide (cts-9h, cts-9i). The difference changes with each net's route.
* Clock power. The clusters of 128 registers (cts-9m) met both power figures (16.28 and 89.88 mW) with a spread of 0.493 ns, the clusters of 24 (cts-9l) missed them by 1.7 and 3.3 mW. Route-10 lies between, 0.16 mW over each.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW, full-15)
     - Release 1.2 (mW, full-17)
   * - registers clocked every cycle
     - 11.40
     - 11.37
   * - registers behind a clock gate
     - 6.46
     - 6.45
   * - clock tree of ``clk``
     - 17.27 (3,130 cells)
     - 17.43 (2,168 cells)
   * - clock tree of ``host_clk``
     - 0.65
     - 0.43
   * - clock gates
     - 1.99 (740)
     - 2.42 (810)
   * - combinational cells
     - 13.39
     - 13.21
   * - SRAMs, estimate
     - 39.92
     - 39.92
   * - total
     - 91.07
     - 91.23

Of route-10's ``clk`` tree, the builder's trees above the gates draw 12.68 mW, the buffers behind the gates 2.61 mW and the top tree 2.47 mW (trial cts-9n's power run, equal layout).

Sign-off
--------

The figures were recorded first (run full-17, ``make signoff`` with ``--record`` in the working build), since slack, power and the cell area moved. Run full-18 was ``make -j8 signoff`` as one command from a clean clone of commit 278b4bc beside the locked limits, in 41 minutes: it rebuilt route-10 byte for byte (its DEF equals full-17's, its synthesized netlist full-15's), every project check and bad case passed, the sign-off command ended ``SIGNOFF PASS cpa_slice: 30 passed``, and ``make`` exited 0. The release run rel-1.2 was ``signoff run signoff/cpa_slice.toml --release`` at the same commit on the same layout, beside full-18, in 33 minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 215 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  mutants      2 of 2 items passed, 1752 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=91.233 period_ns=12.5 setup_slack_ns=0.76296 hold_slack_ns=0.061397 ...
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 stays buildable from its commit: clone the repository, ``git checkout aff2a8f``, and run ``make signoff`` in the clone beside the locked limits, as in run full-14 (and run full-15 at 0fbea2e, which has the same flow).
