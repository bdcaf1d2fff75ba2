Random-start fixes and and2_0 padding
=====================================

The whole sign-off run full-1 was made on the layout of route-3, whose netlist was older than the RTL, so equiv, rtl, gatesim, power and ir failed on it and lvs stopped. The bench had also failed from random starts. Gated register files kept their start values when the synchronized reset was low from time zero, because a closed gate gave them no edge, and an unreset contribution flag added a random product into the first delay fit of the loops. In the RTL of commit 4a75c09 the gates are held open during reset, the flag has its own reset, and array indexes are sized to their arrays. Route-4 is the first layout built from that RTL, which is the frozen RTL.

full-1 also failed a layout rule of the process:

.. code-block:: text

   fail rule/npc.2: 13 of 'npc.2 : min. npc spacing ...' at (116.00, 801.24) in cpa_slice, ...

Every marker lay where an and2_0 abutted an o21ai_0 or a buf_1. This is the implant clash for which conb_1 already had a site of padding, so and2_0 is now padded by one site on each side too, before every legalization. The other failure of full-1 that was not caused by the old netlist, the scan ports without input delays in the functional mode, was fixed in the constraints and not in the layout.

On route-4 the sign-off run full-2 passed 24 checks and failed electrical and mutants. It was stopped during its DRC step. The router left no marker. Two results of this layout led to route-5. The project's clock report failed:

.. code-block:: text

   FAIL clk insertion 19208 registers, mean 4.050 ns, 3.912 to 4.182 ns, limit 3.5 ns

Sign-off also found 29 SRAM address pins over their 0.1 ns slew limit. The flow's note on this layout puts them 0.01 to 0.05 ns over, and says that one tie cell drove port-1 pins 424 um apart at 0.15 ns of slew. The worst pin of full-2 is not recorded on its own. The insertion delay is the subject of cts-2 and the address pins that of route-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - Setup WNS, func, slow (ns)
     - 0.563
     - 0.024
   * - Setup TNS (ns)
     - 0.000
     - 0.000
   * - Hold WNS, fast (ns)
     - 0.074
     - 0.078
   * - Router markers
     - 0
     - 0
   * - npc.2 markers in sign-off DRC
     - 13 (full-1)
     - not known, DRC stopped (full-2)
   * - Global route overflow
     - 14
     - not recorded
   * - Cell area (um2)
     - 953,398
     - not recorded
   * - Clock insertion delay, slow corner (ns)
     - mean 3.01
     - 3.912 to 4.182, mean 4.050
   * - SRAM pins over the slew limit
     - not recorded
     - 29 (full-2)
   * - Sign-off checks passed
     - 17 (full-1)
     - 24 (full-2)

The figures of route-3 are sign-off's. The table of runs does not say whether route-4's slack comes from sign-off or from the router's own report. The fall of setup slack from 0.563 to 0.024 ns was not analysed, and no path of route-4 is recorded. The DRC of full-2 did not finish, so the padding was first judged by a whole DRC in full-3, on route-5, where drc passed. The number of mutants caught in full-2, the utilization and the compliance report of this layout are not recorded.
