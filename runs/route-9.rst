Port drivers and the clock tree ECO (route-9a, route-9b, cts-8)
================================================================

Route-9a and route-9b are release 1.1's layout route-8f with two changes to the flow after the tree: every output port driven by the port buffer at its pin, and a clock tree ECO on the routed database. Synthesis, the floorplan and placement are route-8f's, byte for byte.

Liberty models of two ``host_tx`` ports
---------------------------------------

Run full-12 found the models of ``host_tx_data[30]`` and ``host_tx_valid`` optimistic: their latest clock-to-output came 57 and 59 ps earlier in the slow model than in route-8f (32 and 34 ps typical, 21 and 22 ps fast), over the comparison's 10 ps. Their timing paths in the layout, read at the slow corner with the extracted wires, show the cause. Of the 69 function output ports, these two alone were driven by a buf_1 that the repair at placement had put 29 and 32 um from the pin (``rebuffer2123``, ``rebuffer6895``); the other 67 had the buf_4 port buffer within 15 um of the pin. The step after the tree that buffers the ports skipped a port whose net already had a single buffer on it, whatever its size. A timing model takes the output arc's last cell from its own table at the external load, so the wire between that cell and the pin is left out; on a buf_1 at the slow corner about 5 fF of wire is worth some 50 ps, and on a buf_4 beside the pin 1 to 6 ps, which is what the other ports show.

The step now puts the port buffer at the pin of every output whose single driver is not the port buffer itself: 148 ports buffered in place of 141, the two ``host_tx`` ports and five ``scan_out`` ports. All 69 function outputs and ``scan_out[2]`` to ``scan_out[5]`` and ``scan_out[7]`` are now driven by a port buffer 10 to 15 um from the pin. ``scan_out[1]`` and ``scan_out[6]`` keep the buf_4 that the scan stitching placed about 1,040 um away, and ``scan_out[0]`` a bufbuf_8 that the repair after global routing put 1,300 um away; they switch in ``shift`` mode only and are not in the models, which describe ``func`` mode.

On route-9a the Liberty comparison found none of 548 port arcs optimistic at any corner, with the latest clock-to-output of ``host_tx`` within 8 ps of the layout (slow corner, run cmp-9a).

The clock tree after the change
-------------------------------

Route-9a's tree is route-8f's, cell for cell, but the seven new buffers moved the routing, and the latest ``clk`` register came out at 3.501 ns against the 3.5 ns limit (project clock report), where route-8f had 3.489 ns. Reading every register's latency in the tree's own estimate (after the tree, placement parasitics) against the routed, extracted slow corner shows why the margin is this thin:

.. list-table::
   :header-rows: 1

   * - ``clk`` registers, slow corner
     - earliest (ns)
     - mean (ns)
     - latest (ns)
   * - the builder's estimate after the tree
     - 3.05
     - 3.13
     - 3.285
   * - route-9a, routed and extracted
     - 3.12
     - 3.26
     - 3.501

Routed, each register's clock arrives 0.017 ns earlier to 0.290 ns later than estimated, 0.128 ns later on average. Along the latest register's path the difference grows at every level, from 1 ps at the root to 182 ps at the ninth level, and then by 30 to 35 ps at each of two clkbuf_1 cells with which the builder padded that free branch to match the gated ones. A second routing of the same tree with the global router and detailed router on 4 threads in place of 8 (trial cts-8b below, whose tree equals route-9a's) put the same register at 3.433 ns: 68 ps of the difference lie in routing alone, most of it at the two clkbuf_1 cells. The latest register's margin therefore rests on how the router shapes a few weak cells' wires.

Trials on the tree (cts-8)
--------------------------

Each trial changed one setting of the tree builder on route-9a's placement and was routed in full, in a build of its own, and read by the project clock report. None used the thread count of the main build (8), so each stands for its setting, not for an exact layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Builder's estimate (ns)
     - ``clk`` routed (ns)
   * - cts-8a
     - wire values scaled for the tree alone, capacitance 1.15
     - 4.74 to 4.95
     - 4.57 to 4.93
   * - cts-8a
     - capacitance and resistance 1.15
     - 3.56 to 3.70
     - 3.39 to 3.68
   * - cts-8a
     - capacitance and resistance 1.3
     - 3.76 to 3.93
     - 3.46 to 3.75
   * - cts-8b
     - ``-sink_buffer_max_cap_derate 0.5``: the same tree, cell for cell; routed on 4 threads
     - 3.15 to 3.27
     - 3.12 to 3.45
   * - cts-8c
     - only clkbuf_4, clkbuf_8 and clkbuf_16 in the tree
     - 4.96 to 5.23
     - 5.11 to 5.45
   * - cts-8d
     - every buffer and inverter of size 4 or more
     - 3.61 to 3.76
     - 3.58 to 4.03
   * - cts-8e
     - 30 sinks a cluster at most 80 um across
     - 4.28 to 4.53
     - 4.23 to 4.73
   * - cts-8f
     - 24 sinks a cluster
     - 3.47 to 3.61
     - 3.43 to 3.77

Scaling the wire values made the routed tree come out at or under its estimate, but the builder then chose a different and longer tree. Every other setting did too. The builder's result moves by up to 2 ns with any of its settings, as in runs cts-6 and cts-7, so the tree settings stay as they were.

The clock tree ECO (route-9b)
-----------------------------

A scripted stage after the fill cells (``flow/clock_eco.tcl``) works on the routed database. It extracts the slow corner, reads every ``clk`` register's latency as the project clock report does (midway between early and late, with the constraints' derates), takes the latest register's clock path, and tries each tree cell on it one size larger within its family (buf, clkbuf, inv, clkinv), keeping the one that brings the latest register in most. It repeats until the latest register is at 3.40 ns or no cell on its path brings it in by 1 ps. The resized cells are then legalized, every net on a resized or moved cell is routed again, antennas are checked and repaired, and the fill cells go back.

On route-9a it resized five cells: the level-3 inverter ``clkbuf_3_2_0_clk`` (inv_12 to inv_16), which drives a quarter of the die, ``clkbuf_7_16_0_clk`` (clkinv_2 to clkinv_4), the padding cell ``clkbuf_11_78_0_clk`` (clkbuf_1 to clkbuf_2) and two leaf cells (buf_4 to buf_6, inv_8 to inv_12). Seven cells were resized or moved and 20 nets routed again, with no violation left and no antenna fault. The latest register came to 3.436 ns, 64 ps inside the limit. It stopped there: the next latest register sits behind a clock gate whose path holds no smaller cell than the gate itself, and larger cells higher up load their parents as much as they gain. Trying every larger size in place of the next one alone, on route-9b, found no cell that helps either.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, ``func``, ss (ns)
     - Hold, ff (ns)
     - ``clk`` registers (ns)
     - Liberty comparison
   * - route-8f
     - +0.977
     - +0.045
     - 3.12 to 3.489
     - 4 arcs optimistic
   * - route-9a
     - +0.832
     - +0.071
     - 3.12 to 3.501
     - none optimistic
   * - route-9b
     - +0.832
     - +0.071
     - 3.13 to 3.436
     - none optimistic

Setup and hold are the flow's own report on the extracted wires. Compliance on route-9b: no fault on the reserved tracks, the clock layers (2,254 nets) or the padding. Route-9b has 1,065,776 um2 of cells over 2,217,755 um2 of core outside the macros, 48.06% against the plan's 46% (route-8f: 48.02%).

Run full-13 (``make -j8 signoff`` in the working build, with ``--record`` passed to the sign-off command) rebuilt route-9b from the committed scripts and ended ``SIGNOFF PASS cpa_slice: 29 passed``, with every project check passing and ``make`` exiting 0. Its figures against rec-1.1's on route-8f: setup +1.059 ns (+1.188), hold +0.049 ns (+0.086; the worst hold path is now ``host_tx_data[30]``'s own enable loop at ff), power 91.07 mW (91.06), ``clk`` latency as sign-off reads it 3.354 ns (3.365), drop 2.60% (2.60%). runs/signoff.rst gives the run.
