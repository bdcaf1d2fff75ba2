Supply joins into the SRAM rings
================================

The 100 MHz grade charges each 512x32 macro 3.75 mW and each 256x32 macro 2.5 mW on top of its Liberty power, against 3 and 2 mW at 80 MHz. The limit on the static drop is 3% of the supply (54 mV) on each rail at both grades. Every figure below comes from ``signoff run --only power,ir`` on a scratch configuration that takes the design description and bench of the 80 MHz grade, the limits of the grade named in each row, and the layout named in each row. The grade's own workload was not available, so every drop is at the 80 MHz workload's activity. Since the SRAM power is only what Liberty and the charges give, the drops are estimates.

Cause
-----

Run ir-1 read route-10, the layout of releases 1.2 and 1.3, at the 100 MHz charges (95.233 mW). It passed with little margin:

.. code-block:: text

   Net              : vccd1
   Worstcase IR drop: 5.14e-02 V
   Percentage drop  : 2.86 %
   Net              : vssd1
   Worstcase IR drop: 4.95e-02 V
   Percentage drop  : 2.75 %

The worst node on both rails is the supply pin of lane 1's table (``u_lane[1].u_lane.u_table.u_macro``), which the solver places at the macro's centre (2,383.50, 234.13 um). The other three 512x32 macros lie within 0.5 mV of it, while the two 256x32 macros read 13 mV and the worst standard cell 3.7 mV. The table draws 8.19 mW (4.44 mW of Liberty power and the 3.75 mW charge), which is 4.55 mA.

The solver takes the macro's supply pin from the LEF, which gives each ring as four separate shapes (two met3 bands along the pin edges and two met4 sides) and no via between them. It joins the shapes only through the macro's own node, and the current enters at the centre of each shape. In route-10 each 512x32 macro had one stub per net, at one corner only, into the lower met3 band. All 4.55 mA therefore ran from one strap through one via3 array and one stub, then along half of the 683 um band to its centre. On ``vccd1`` the drop builds up as follows:

.. list-table::
   :header-rows: 1

   * - Segment
     - Geometry
     - Resistance
     - Drop
   * - grid to the strap at x 2,011.58 um
     - met4 strap, met1 rails, feed points
     - 
     - about 3 mV
   * - via3 array onto the stub
     - 3 x 3 cuts, 3.41 ohm each
     - 0.38 ohm
     - 1.7 mV
   * - met3 stub
     - 37.67 x 1.54 um
     - 1.15 ohm
     - 5.2 mV
   * - ring band to its centre
     - 336.8 x 1.74 um of met3
     - 9.10 ohm
     - 41.4 mV
   * - total
     - 
     - 
     - 51.4 mV

On ``vssd1`` the stub is shorter (19.55 um to the strap at x 2,026.30 um, 0.60 ohm) and the band runs 340.2 um to its centre (9.19 ohm), for 49.6 mV in all. More than four fifths of the drop lies in the ring band itself, so a denser strap grid would not have helped. The 256x32 macros already had stubs at both lower corners and read 13 mV.

The macros' GDS joins the bands and sides at each corner with 18 via3 cuts, so the real ring is a closed loop and the solver's figure is pessimistic. The sign-off command judges with the solver, however, so the joins must suit its model.

Change
------

The straps that reach a macro stop 4 um short of its pin edges. They cannot reach the bands from there on met4, because the macro's met4 obstruction covers both bands along almost the whole edge (x 7.1 to 597.8 um on the port-0 edge of the 512x32 macro). Free room is left only at the four corners, between the ring and the macro's sides. A scan of both macros' GDS found no met3 in any corner window apart from the rings' own shapes, so the right-hand corners of the 512x32 macro and the upper corners of both macros are as clear as the lower left corner that was used before.

Every macro now has a stub into each ring at all four corners. Each stub runs on met3 along its band from the inner edge of the ring to the nearest strap of its net beyond the macro side, with a via3 array of 3 x 3 cuts on the strap, as before. That is 48 stubs in place of 16. The run-time LEF copies open the met3 obstruction at every corner (16 rectangles cut in each master), and the rows are cut along 30 stub corridors in place of 14, so that no rail of the other net needs a via under a stub. No strap was moved or added, no met4 shape was added, and no via of the other net had to be removed (FLW-0923). The stub lengths are those of the existing corners: 11.71 to 37.67 um.

Results
-------

Layout supply-1 was built from synthesis to GDS with the change, on the grade's netlist, in about 3 minutes at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Charges
     - Power
     - ``vccd1`` worst node
     - ``vccd1``
     - ``vssd1`` worst node
     - ``vssd1``
   * - ir-1
     - route-10
     - 100 MHz
     - 95.233 mW
     - lane 1 table
     - 51.43 mV, 2.86%
     - lane 1 table
     - 49.55 mV, 2.75%
   * - ir-2
     - supply-1
     - 100 MHz
     - 96.796 mW
     - ``u_engine.u_hist[1]``
     - 13.48 mV, 0.75%
     - ``u_engine.u_hist[1]``
     - 13.00 mV, 0.72%
   * - ir-3
     - supply-1
     - 80 MHz
     - 92.796 mW
     - ``u_engine.u_hist[1]``
     - 12.25 mV, 0.68%
     - ``u_engine.u_hist[1]``
     - 11.81 mV, 0.66%

The worst node in ir-2 is the supply pin of ``u_engine.u_hist[1].u_macro`` at the macro's centre (377.42, 234.13 um). The four 512x32 macros read 12.5 to 13.5 mV and the 256x32 macros 6.2 to 6.9 mV on both rails. Each of the four half-bands of a 512x32 ring now carries about 1.17 mA, so the band still holds 10.7 mV of the 13.5 mV, and the stub, via array and grid the rest.

The LEF abstract equals release 1.0.2's (``make lef-abstract``: ``PASS build/flow/final/cpa_slice.lef equals tests/cases/lef_abstract_1.0.2.txt (2031 lines)``), and its bad case still fails on the moved pin. The compliance report of supply-1 is clean:

.. code-block:: text

   rule                              checked  faults  verdict
   reserved met4 tracks         78410 shapes       0  pass
   clock layers            1358 of 1358 nets       0  pass
   padding                       39318 cells       0  pass

Run ir-3 also ran the routing and drc groups on supply-1, and both passed. The router's checker, run afresh with the fixed wires, found no marker, open or short, and the kit's deck found nothing in the merged GDS:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 538 s
   PASS  drc          3 of 3 items passed, 1697 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

The feed points equal the committed file (``make check-feed``: 222 and 219 straps, 402 and 399 feed points).

Routing resources
-----------------

Layout supply-0 was built from the same netlist with the release scripts, so the two layouts differ only by the joins.

.. list-table::
   :header-rows: 1

   * - Figure
     - supply-0
     - supply-1
   * - supply stubs
     - 16
     - 48
   * - met3 capacity in global route (tracks)
     - 364,313
     - 364,177
   * - global route congestion, total
     - 74
     - 10
   * - tightest area, share of the die above 100%
     - 2.1%
     - 1.3%
   * - detailed route wire length
     - 4,136,135 um
     - 4,196,043 um
   * - router markers after detailed route
     - 0
     - 0

The joins take 136 met3 tracks of the global router's capacity (0.04%). The placements differ because of the row cuts, and the differences in congestion and wire length are of that order, not a trend of the joins.

Not run
-------

The grade's own workload was not run, so every drop rests on the 80 MHz activity. At 100 MHz the Liberty power of a 512x32 macro would rise in proportion to the clock, from 4.44 to about 5.5 mW, which would put the worst node near 15 mV (0.85%). That figure is scaled, not measured. Timing, LVS, antennas and the rest of sign-off were not run on supply-1.

The DRC deck treats the SRAMs as black boxes, so the spacing between the new stubs and the macros' own metal at the corners was judged from the GDS scan above and not by the deck.
