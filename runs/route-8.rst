Release 1.1 layouts (route-8a to route-8f)
==========================================

Release 1.1 was laid out on release 1.0.2's outline, macro placement, pins, straps and reserved tracks, from its own synthesis: 68,150 cells, of which 20,469 are registers (release 1.0.2: 66,134 and 20,066), with 461 clock gates before the tree. The flow gained one step, each clock gate placed at the centre of its registers before detailed placement (run cts-5). Every layout was judged at global routing first, then routed in full and read by the flow's timing report in both modes at both corners, the project clock report and, for route-8b, sign-off's layout checks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup, ``func``, ss (ns)
     - Hold, ff (ns)
     - ``clk`` latest register (ns)
   * - route-8a
     - release 1.0.2's tree settings
     - +0.991
     - +0.040
     - 4.065
   * - route-8b
     - clkbuf_16 root, 700 um between tree cells (cts-6)
     - +0.642
     - +0.041
     - 3.502
   * - route-8c to route-8e
     - clock net rules (cts-7)
     - +0.669 to +0.695
     - +0.044 to +0.084
     - 3.449 to 3.483
   * - route-8f
     - no clock net rule, SRAM pin nets held from repair
     - +0.977
     - +0.045
     - 3.489

At global routing route-8f read +0.715 ns of setup and +0.092 ns of hold, with 23 gcell edges over their adjusted capacity, each with free tracks, and detailed routing left no violation. Sign-off's layout checks on route-8b (run lay-8b, ``--only`` with every layout, timing and equivalence group) passed all but the slew of two SRAM pins, which route-8f cures (run cts-7). The project's compliance report on route-8f finds no fault on the reserved tracks, the clock layers or the padding, and the LEF abstract equals release 1.0.2's line for line (``make lef-abstract``).

Route-8f has 1,064,903 um2 of cells over 2,217,755 um2 of core outside the macros, 48.02% against the plan's 46% (route-7: 46.39%). The lanes' read registers and multiplexers, the CORDIC's valid bits and the new gates add about 36,000 um2.
