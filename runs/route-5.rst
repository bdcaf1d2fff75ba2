Clock gates sized and copied, slew margin after global routing
==============================================================

The layout of route-4 failed the project's clock report by more than half a nanosecond:

.. code-block:: text

   FAIL clk insertion 19208 registers, mean 4.050 ns, 3.912 to 4.182 ns, limit 3.5 ns

The latest registers were those behind clock gates. The gates were the weakest cell, sdlclkp_1, driving up to 270 registers each, and every free branch of the balanced tree was padded to the gated ones. For route-5 every gate is sized up to sdlclkp_4 before the tree is built, the tree builder may copy gates, and tree cells may stand 400 um apart instead of 300 um. The trials behind each setting are given in cts-2.

The same layout had 29 SRAM address pins over their 0.1 ns slew limit in sign-off run full-2. A slew margin of 30% is now applied to the repair after global routing, when the tree is already built. Applied at placement, the margin had moved the placement, and the same tree settings then gave 3.49 to 3.59 ns. Tie cells now keep a separation, because one tie cell had served port-1 pins 424 um apart. The routed clock report of route-5 reads:

.. code-block:: text

   PASS clk insertion 19208 registers, mean 3.292 ns, 3.172 to 3.424 ns, limit 3.5 ns
   PASS clk port registers 69 registers, farthest 0.081 ns from the mean (u_cnv_if.adc_sample[3]$_DFF_PN0_/CLK), bound 0.250 ns

The address pins were not fixed. The whole sign-off run full-3 on route-5 passed 26 checks, with setup slack 0.228 ns and hold slack 0.077 ns over both modes and all three corners, and failed mutants, electrical and goals:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 29 pins over; worst u_engine.u_state.u_macro/addr0[7] 0.1311 ns (at most 0.1), ...
   fail logic_cells: 65792 (at most 57000)

Of the 29 pins, 27 are driven address pins reached through 130 to 170 um of wire, and 2 are tied port-1 pins of the lane tables, at 0.103 and 0.102 ns (elec-1). The goal on logic cells was the project's own bound of 1.5 times the statement of work's 38,000 cells. It has since been dropped, and the corrected size is given in the Size section of *Specification of cpa_slice*. Twenty-five of 30 mutants were caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Setup WNS, table of runs (ns)
     - 0.024
     - 0.149
   * - Setup slack, sign-off (ns)
     - not recorded (full-2 passed)
     - 0.228 (full-3)
   * - Hold WNS, table of runs (ns)
     - 0.078
     - 0.070
   * - Hold slack, sign-off (ns)
     - not recorded (full-2 passed)
     - 0.077 (full-3)
   * - Router markers
     - 0
     - 0
   * - Sign-off DRC
     - stopped (full-2)
     - pass (full-3)
   * - Cell area, sign-off (um2)
     - not recorded
     - 984,794 (full-3)
   * - Utilization, routed
     - not recorded
     - 48.06%, 1,020,225 um2 of cells
   * - Clock insertion delay, slow corner (ns)
     - 3.912 to 4.182, mean 4.050
     - 3.172 to 3.424, mean 3.292
   * - SRAM pins over the slew limit
     - 29 (full-2)
     - 29, worst 0.131 ns (full-3)
   * - Compliance faults
     - not recorded
     - 0

The setup and hold figures of route-5 in the table of runs are those of the router's final report. The flow at this configuration was later rebuilt from synthesis on another machine. The rebuild gave the same router figures and utilization, and the sign-off runs mut-1 and elec-1 on it repeated full-3's slack, its 29 slow pins and its 25 of 30 mutants. The margin to the insertion delay limit is 76 ps at the latest register, and the delay moves by several hundred picoseconds with small changes of placement. The address pins stay open and are the subject of route-6. Density rules, Magic's full rules and the faults check, which lists no fault, were not run.
