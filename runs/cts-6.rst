Clock tree of release 1.1 (route-8a and cts-6)
==============================================

Route-8a was the first layout of release 1.1, with the flow of release 1.0.2 and the clock gates placed beside their registers (run cts-5). It met setup (+0.991 ns, ``func``, slow) and hold (+0.040 ns, fast) in the flow's own report, but the project clock report failed the insertion limit on ``clk``, and ``host_clk``, whose registers did not change, came 0.5 ns later too:

.. code-block:: text

   FAIL clk insertion 19611 registers, mean 3.879 ns, 3.641 to 4.065 ns, limit 3.5 ns
   PASS clk port registers 69 registers, farthest 0.208 ns from the mean (u_tu_if.ref_sample[6]$_DFF_PN0_/CLK), bound 0.250 ns
   PASS host_clk insertion 858 registers, mean 1.948 ns, 1.911 to 1.995 ns, limit 3.5 ns

The expanded clock path to the latest register showed where the time went. The root drives a one-way trunk of three cells before the tree first branches, and the builder had put a buf_12, a clkinv_4 and a clkinv_8 there, with 0.34 and 0.31 ns of slew on wires of 92 and 170 fF: 1.09 ns for three levels, where route-7's trunk (inv_8, clkinv_16, clkinv_16) took 0.39 ns. Below the trunk every branch was padded with fanout-1 buffers on loads of 5 to 14 fF, to meet the gated branches, whose gates drove up to 537 registers through two more levels (1.1 to 1.2 ns from gate to register). Upsizing the trunk after the tree gained only 0.17 ns, since the wires dominate, and deeper upsizing broke the balance. The builder's own estimate of route-8a's tree was 3.70 to 3.85 ns on a wire length of 401 mm, against 3.07 to 3.18 ns and 305 mm for route-7's netlist.

Run cts-6 built the tree again on route-8a's placement, one setting at a time, and read the builder's latency estimate (CTS-0901) and, where it mattered, the latency at every register with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Tree on route-8a's placement
     - Builder's ``clk`` latency (ns)
     - Reason for the trial
   * - route-8a: 500 um between cells, gate copies allowed
     - 3.70 to 3.85
     -
   * - no gate copies
     - 4.26 to 4.39
     - 265 copies of gates added 96 mm of wire
   * - skew limit 0.3 ns
     - 3.66 to 3.86
     - less padding of the free branches
   * - clkbuf_16 at the root
     - 3.55 to 3.72
     - weak trunk cells
   * - clkbuf_16 at the root, no gate copies
     - 4.05 to 4.16
     -
   * - clkbuf_16 at the root, cluster size 32
     - 4.34 to 4.52
     - one level less below the gates
   * - clkbuf_16 at the root, 400 um
     - 6.08 to 6.22
     - repeater spacing on the long trunk wires, bracketed from 400 to 900 um
   * - clkbuf_16 at the root, 550 um
     - 3.62 to 3.80
     -
   * - clkbuf_16 at the root, 600 um
     - 3.28 to 3.44
     -
   * - clkbuf_16 at the root, 650 um
     - 3.32 to 3.47
     -
   * - clkbuf_16 at the root, 700 um
     - 3.15 to 3.27
     -
   * - clkbuf_16 at the root, 800 um
     - 3.43 to 3.56
     -
   * - clkbuf_16 at the root, 900 um
     - 3.55 to 3.70
     -

With a clkbuf_16 at the root the builder sized the whole trunk strong (clkbuf_16, clkinv_16, clkinv_16, 0.72 ns to the first branch). The spacing then moved the estimate by up to 2.9 ns with no order below 600 um, as it did on route-7's netlist (run route-7), and 700 um gave the earliest tree, with 120 ps of skew and 168 ps of slew at the slowest register. At 700 um the registers' latency with placement parasitics was 3.13 ns on average and 3.29 ns at most. The flow now builds the tree with a clkbuf_16 at the root and 700 um between cells. The builder's result moves this much with the spacing, so the setting is tied to this netlist and placement, and the routed clock report judges it on every layout.
