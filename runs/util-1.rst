Routed utilization of route-13 (run util-1)
===========================================

The statement of work's 46% utilization target is defined on the routed design, but the only check held the placed design to it, before the clock tree, the port buffers and the repair cells exist. Run util-1 measured route-13 with the new project check, ``make utilization``, on the final database of the release build (DEF md5 d15ebbe4) at commit bfdf4fe.

The check counts the standard cells as *Specification of cpa_slice*, section Floorplan, defines them: logic, scan, clock tree, repair buffers, antenna diodes and tap cells, but not fill or decap. Tap cells are counted because the specification lists them and the rows must hold them, so they take sites that logic cannot use, and because the figures of route-7 and route-9b were taken that way. The denominator is the core less the six SRAMs. The SRAMs have no halo in the database, and the channels, the side and end strips and the soft blockages carry no logic but count as core.

.. code-block:: text

   MISS routed utilization 49.36% > 46.00%, 1094789 um2 of cells (36574 um2 of them taps, 47.72% without) over 2217755 um2 of core outside the macros
   1 verdicts, 1 listed misses, 0 failed

The target is missed. Without the taps, the figure is 47.72%, which is the cell area of the sign-off command (1,058,210 um2 in grade-1) over the same core. The miss and its figure are listed in ``tests/cases/listed_misses.tsv``, and ``make utilization`` passes only while the check gives that verdict and figure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells (um2)
     - Routed utilization
   * - route-7, release 1.0.2, first layout in the frozen outline
     - 1,028,848
     - 46.39%
   * - route-9b, release 1.1
     - 1,065,776
     - 48.06%
   * - route-10, release 1.2 (cell area from the table of runs)
     - 1,070,976
     - 48.29%
   * - route-13, release 2.0 (run util-1)
     - 1,094,789
     - 49.36%

The cause is the outline, fixed at RTL freeze for 46.0% on the cells of route-5. Release 1.1's layout, with its clock gates and registers, added 36,928 um2 of cells in it, release 1.2's tree 5,200 um2 and release 2.0's layout at the grade's 10 ns constraints 23,813 um2. Meeting 46% in this outline would take 74,500 um2 of cells away, about the area of all the clkbuf, clkinv, clkdlybuf and sdlclkp cells of route-13 together (77,144 um2). No layout change was tried.

Before the run, the floorplan check read 44.98% on the placed design of the same build and passed, and no check read the routed figure. ``make utilization-bad`` refused its four bad inputs, each with its own line:

.. code-block:: text

   FAIL routed utilization MISS 49.36%, listed as PASS 46.00%
   FAIL routed utilization PASS 45.90%, listed as MISS 49.36%
   FAIL line 1 unparsed: MISS routed utilization 49.36% > 46.00%
   FAIL the check exited 2
   FAIL routed utilization failed: cannot read .../utilization_bad/missing.odb: ...

CI builds no routed layout, so the check and its bad inputs run in ``make signoff`` only. The 5 um2 between the check's cell area less the taps and the sign-off command's was not traced.
