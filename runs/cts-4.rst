Clock tree variants for insertion margin (cts-4)
================================================

Route-7 meets the 3.5 ns clock insertion limit on ``clk`` with 11 ps to spare (3.26 to 3.49 ns at the slow corner, route-7 clock report; weakness W6 in the design review). Run cts-4 rebuilt the tree on route-7's own placement with three changes, each aimed at a cause read from the expanded clock path to the latest register: 15 levels, of which a clkbuf_4 repeater on the trunk took 0.40 ns, two leaf buffers (buf_12, buf_6) 0.55 ns, the clock gate 0.36 ns and two inverter levels behind it 0.37 ns.

Each variant was judged by the tree builder's own estimate and by the register clock pins' slew with placement parasitics, at the slow corner and at the typical corner, where sign-off holds clock-pin slew to 150 ps. Only the tree step was run; nothing was routed.

.. list-table::
   :header-rows: 1

   * - Tree, on the placement of route-7
     - Builder's latency (ns)
     - Path depth
     - Tree cells
     - Worst clock-pin slew, ss / tt (ns)
   * - route-7: 500 um between cells, default slew aim
     - 3.27 to 3.36
     - 14 to 15
     - 2,989
     - 0.166 / 0.114
   * - slew aim 0.22 ns (fewer, more loaded levels)
     - 3.11 to 3.19
     - 12 to 15
     - 1,283
     - 0.234 / 0.155
   * - slew aim 0.19 ns
     - 3.47 to 3.59
     - 13 to 17
     - 1,667
     - 0.244 / 0.151
   * - strong cells only (clkinv_16, clkinv_8, clkbuf_16, clkbuf_8, inv_12, buf_12)
     - 3.25 to 3.36
     - 11 to 14
     - 1,628
     - not measured

The slew aim of 0.22 ns gave 0.16 ns less latency but 0.155 ns of clock-pin slew at the typical corner (at an SRAM clock pin and at CORDIC registers), over sign-off's 150 ps. The aim of 0.19 ns, which should sit between the two, gave a later tree than either, so the builder's delay does not follow the slew aim in order. The strong cells alone changed nothing in latency. Together with the spacing runs of route-7 (300 to 600 um, a slew aim of 0.3 ns, clkbuf cells only, no inverters), no setting of the builder gave both a lower insertion delay and clock-pin slew within the typical-corner rule, so route-7's tree stays and W6 stays listed.
