Clock tree insertion delay after the random-start fixes
========================================================

The layout rebuilt from the RTL with the random-start fixes and the and2_0 padding (run route-4) met every timing check of the whole sign-off run full-2, but the project's clock report failed it:

.. code-block:: text

   FAIL clk insertion 19208 registers, mean 4.050 ns, 3.912 to 4.182 ns, limit 3.5 ns

The tree builder's own estimate agreed (``Latency 3948.0 - 4019.1 ps``, path depth 18 to 21), against 2.86 to 2.91 ns for the same settings on the placement of run route-3. The placement had changed only by the padding of one cell type, so the settings of cts-1 did not hold the delay down on their own.

With the insertion delays of the sinks ignored, the latest registers were those behind clock gates, about 1.3 ns after the free registers, and every free branch of the balanced tree was padded to them. The gate cells were the weakest ones (sdlclkp_1) driving up to 270 registers. The expanded path to the latest register after the balanced tree showed 12 levels of tree buffers to a gate, the gate, and two levels behind it. Three changes were tried on the same placement, one cause each:

.. list-table::
   :header-rows: 1

   * - Tree, on the placement of route-4
     - Estimate, slow corner (ns)
     - Path depth
   * - cts-1 settings (300 um between cells)
     - 3.95 to 4.02
     - 18 to 21
   * - gates sized up to sdlclkp_4 before the tree
     - 3.54 to 3.62
     - 16 to 19
   * - and the builder may copy gates
     - 3.19 to 3.31
     - 15 to 18
   * - and 400 um between cells
     - 2.82 to 2.92
     - 12 to 16

A wider skew bound (0.25 ns) and larger sink clusters changed nothing useful, and a gate for every stage of the engine's hold registers in the RTL made the tree later (4.10 to 4.24 ns), so that RTL change was not kept.

A slew margin applied at placement, for the SRAM address pins of run full-2, moved the placement again and the same settings gave 3.49 to 3.59 ns. The margin now applies only to the repair after global routing, when the tree is already built, and tie cells keep a separation so that one tie no longer serves SRAM pins 424 um apart. On that layout (route-5) the routed clock report reads:

.. code-block:: text

   PASS clk insertion 19208 registers, mean 3.292 ns, 3.172 to 3.424 ns, limit 3.5 ns
   PASS clk port registers 69 registers, farthest 0.081 ns from the mean (u_cnv_if.adc_sample[3]$_DFF_PN0_/CLK), bound 0.250 ns

The margin to the limit is 76 ps at the latest register. The tree's delay still moves by several hundred picoseconds with small changes of placement, so every layout is held to the limit by the clock report and by the sign-off goal on ``clock_latency_ns``.
