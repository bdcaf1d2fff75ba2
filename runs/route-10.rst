Designed top of the clk tree (route-10, cts-9)
==============================================

Route-10 is release 1.2's layout: release 1.1's synthesized netlist and placement, byte for byte (``3_place.def`` of route-9b and route-10 are equal), with the ``clk`` tree built from a designed top (*Specification of cpa_slice*, section Clock tree of release 1.2). Trials cts-9a to cts-9o led to it. Each was built from the same placement in a build of its own, routed in full and read by the project clock report at the slow corner with the extracted wires. Several were also read at the typical corner for the 150 ps clock slew limit and by the sign-off command's power run on the bench workload.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, from the trial before unless named
     - ``clk`` routed (ns)
     - Spread (ns)
     - Routed minus estimated (ns)
     - Other readings
   * - cts-9a
     - designed top of six inverters, 24 regions, each gate copied for each cluster of at most 24 registers and 300 um and driving it directly, taps sized toward the latest region
     - 2.510 to 3.074
     - 0.564
     - +0.008 to +0.301
     -
   * - cts-9b
     - skew bound of 0.08 ns in the leaf trees
     - 2.503 to 2.987
     - 0.484
     -
     - ``host_clk`` 3.580 to 3.787 ns, over the limit
   * - cts-9c
     - cts-9a with the taps sized toward the mean of the regions
     - 2.397 to 2.837
     - 0.440
     - +0.010 to +0.244
     - run full-16 on it: 14,549 clock pins over 150 ps at the typical corner, nets named as cells (below)
   * - cts-9d
     - ``host_clk``'s root tree built apart, 0.08 ns in the tap trees
     - 2.376 to 2.830
     - 0.454
     -
     - ``host_clk`` port registers 0.613 ns from the mean, over 0.3 ns
   * - cts-9e
     - tap trees built before ``host_clk``'s, 0.08 ns
     - up to 3.292
     -
     -
     - dropped
   * - cts-9f
     - cts-9c with clusters of at most 300 um and the regions balanced again in the clock ECO
     - 2.431 to 2.764
     - 0.333
     - +0.028 to +0.236
     - gates drive their registers directly, as in cts-9c
   * - cts-9g
     - the builder's trees behind every gate, nets named apart from cells
     - 2.729 to 3.177
     - 0.448
     - +0.049 to +0.273
     - 109.48 mW: 17,150 clkinv_8 behind the gates
   * - cts-9h
     - placement estimate scaled to the extraction (wire capacitance 1.15 on met1 and met2, 1.07 on met3 and met4), clkbuf_16 at the port-1 feeds
     - 2.847 to 3.254
     - 0.407
     - -0.084 to +0.220
     -
   * - cts-9i
     - 0.08 ns behind the ``clk`` gates
     - 2.825 to 3.232
     - 0.407
     - -0.049 to +0.211
     -
   * - cts-9j
     - cts-9f with a clkbuf_8 behind each gate whose cluster loads it over 0.035 pF
     - 2.513 to 2.959
     - 0.446
     - -0.010 to +0.215
     - 4,625 clock pins over 150 ps
   * - cts-9k
     - clkbuf_16 over 0.02 pF, and the balancing brings the latest region in first, then sizes the others toward it
     - 2.668 to 2.954
     - 0.286
     - +0.014 to +0.240
     - 429 pins over 150 ps (0.167 ns), 92.36 mW
   * - cts-9l
     - one clkbuf_16 for each share of a cluster's load of up to 0.075 pF
     - 2.659 to 3.027
     - 0.368
     - -0.035 to +0.285
     - no pin over 150 ps, 94.34 mW
   * - cts-9m
     - clusters of up to 128 registers and 500 um
     - 2.565 to 3.058
     - 0.493
     - -0.024 to +0.279
     - no pin over 150 ps, 89.88 mW
   * - cts-9n
     - clusters of up to 64 registers and 400 um
     - 2.658 to 3.001
     - 0.343
     - +0.004 to +0.276
     - no pin over 150 ps, 91.23 mW; route-10
   * - cts-9o
     - clusters of up to 96 registers and 450 um
     - up to 3.314
     -
     -
     - dropped

Cause and fix
-------------

The builder's own tree spent its latency in the branches behind the clock gates: a gate of up to 537 registers spread over 500 um had a tree of its own three or four cells deep, and every free branch was padded to it with weak cells. Built below the designed top, per-region copies of each gate still took 1.0 to 1.9 ns behind the gate, and the regions' means lay 0.9 ns apart (first tree-stage readings of cts-9a). Copying each gate for each cluster of its registers in a region took that to one gate delay, and the registers to 2.4 to 3.1 ns.

A gate that drives its cluster directly breaks the sign-off command's 150 ps clock slew limit at the typical corner above about 0.04 pF (cts-9c: 14,549 pins over). Left to the builder, the clusters got one inverter at each register (cts-9g). The gates now drive their clusters through clkbuf_16 cells, one for each share of about 0.075 pF, which hold the limit (cts-9l to cts-9n, worst pin 0.144 ns in route-10).

Run full-16 on cts-9c also showed that a net named like a cell (``clk_feed_0`` for the cell and its output) breaks the netlist's reading in the sign-off command's simulator and power run, and leaves 42 nets without parasitics. The top tree's nets are now named ``clknet_*``.

The regions' means, equal on the estimate, part again once routed by their own wires. The clock ECO reads the extracted slow corner, brings the latest region in as far as upsizing on its path allows and sizes the other regions' top cells toward it: on route-10 the regions' means went from 2.696 to 2.907 ns before the ECO to 2.719 to 2.869 ns on the ECO's own reading, before the touched nets were routed again, and the latest register from 3.041 to 3.001 ns. The clock report reads the regions' means at 2.719 to 2.946 ns on the result. The rest of the spread lies inside the regions, 0.04 to 0.25 ns in each, where the branches behind different gates differ.

Scaling the placement estimate to the extraction (cts-9h, cts-9i) took the mean of routed minus estimated from +0.147 to +0.085 ns, but the differences between registers stayed 0.30 ns wide, and the builder's tree came out 0.08 ns later. The routed arrival is later than estimated by an amount that varies with each net's route, and no single scale takes every register within 0.1 ns. The flow keeps the platform's estimate.

The clock power follows the number of gates and the builder's trees above them. Clusters of 24 registers (cts-9l) gave 1,208 gates (3.52 mW) and 18.99 mW of tree, clusters of 128 (cts-9m) 729 gates (2.20 mW) and 16.28 mW but a spread of 0.493 ns. Route-10's clusters of 64 registers lie between, at 810 gates (2.42 mW) and 17.43 mW of tree, 0.16 mW over release 1.1's 17.27 mW.

Route-10
--------

The figures are those of the project clock report on route-10 (run full-17), equal to trial cts-9n's, whose DEF route-10 reproduced byte for byte.
