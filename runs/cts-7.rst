Clock net rules and the SRAM pin nets (route-8b to route-8f, cts-7)
===================================================================

Route-8b was release 1.1 with the tree of run cts-6 (a clkbuf_16 at the root, 700 um between cells). Routed, it met setup (+0.642 ns) and hold (+0.041 ns, fast) in the flow's report, but its latest register missed the insertion limit by 2 ps:

.. code-block:: text

   FAIL clk insertion 19611 registers, mean 3.317 ns, 3.131 to 3.502 ns, limit 3.5 ns

The builder had estimated 3.15 to 3.27 ns. The latest register (``u_engine.u_loops.nuller_step_valid[0]``) sat on a free branch padded with two clkbuf_1 cells on loads of 5 and 7 fF, balanced against the gated branches by the estimate, and the 224 registers over 3.45 ns were mostly the per-carrier words of the lanes' register files, behind gates with two buffer levels below them. Routing had made the long trunk and branch wires slower than estimated, and unevenly, so the balance that the builder struck did not survive it. Trials on the tree before routing, with placement parasitics, showed that local repairs do not help: upsizing the leaf cells of the latest registers made the latest 28 ps later, since the larger cells load their parents, bypassing the padding of the latest branches gained 16 ps, and moving the clock input of the latest gates one level up the tree made them 110 ps later, on the heavier upper nets.

Run cts-7 kept cts-6's tree and routed it with a non-default rule (double width and spacing) on the clock nets above the registers, which lowers both the resistance and the coupling of the long wires. Each trial was routed in full, in a separate build, and read by the project clock report:

.. list-table::
   :header-rows: 1

   * - Rule on the clock nets
     - ``clk`` latest (ns)
     - ``clk`` mean (ns)
     - Port registers from the mean (ns)
   * - none (route-8b)
     - 3.502
     - 3.317
     - 0.121
   * - root nets only
     - 3.486
     - 3.307
     - 0.124
   * - half of the levels
     - 3.439
     - 3.281
     - 0.088
   * - every level above the registers
     - 3.426
     - 3.278
     - 0.078

With the rule on every level the latest register came 74 ps inside the limit, the routing left no violation, and the flow's own report held setup and hold. But the wider wires could not reach some of the tree's pins on met3 and met4: the flow's check after routing found 100 trunk nets leaving those layers (20 with the rule on half of the levels, 12 with none), and the compliance report counted 72 nets against the clock-layer rule (5 with the rule on half of the levels). A rule of double spacing alone on met3 and met4 gave 3.461 ns and 94 nets, and double width and spacing on those layers alone 3.762 ns.

Three changes to the rerouting of such nets after detailed routing were tried on the layout with the rule on every level and on half of them: routing each strayed net again without the rule, six rounds in place of three, and routing again the signal nets within 2 um of each stray wire as well. With the first two the rule on every level left 17 nets against the rule and the latest register at 3.466 ns, and with all three the rule on half of the levels left one net (``clknet_5_7_0_clk``, a met2 and met1 jog at 1841.5, 499.2 um) and 3.483 ns. The same changes left the count of strayed nets unchanged without a rule (13 after the second round). So the clock nets keep no rule, the rerouting stays as it was, and release 1.1's layout (route-8f) meets the limit with 11 ps to spare, as release 1.0.2 did (weakness W6).

.. list-table::
   :header-rows: 1

   * - Layout
     - Rule, rerouting of strayed nets
     - ``clk`` latest (ns)
     - Nets against the clock-layer rule
   * - route-8c
     - every level, as before (three rounds)
     - 3.449
     - 72
   * - route-8d
     - every level, without the rule, three and six rounds
     - 3.451, 3.466
     - 25, 17
   * - route-8e
     - half of the levels, without the rule, six rounds, and with the neighbours
     - 3.478, 3.483
     - 1, 1
   * - trial
     - none, six rounds with the neighbours
     - 3.489
     - 0
   * - route-8f
     - none, as before
     - 3.489
     - 0

Sign-off's electrical check of route-8b also failed two SRAM pins over their 0.1 ns slew limit (``u_engine.u_hist[0].u_macro/wmask0[2]`` at 0.127 ns and ``u_engine.u_telem.u_macro/addr1[3]`` at 0.126 ns). The repair after the tree had put a buffer of its own (``rebuffer9772``, buf_12) on the net between the buffer that the floorplan places at each such pin and the pin itself, away from the pin. The floorplan now holds that net as well as its buffer from later repairs.
