Global route overflow and router markers at the SRAM edges
==========================================================

Overflow
--------

The first global route reserved 45% of met1 and 35% of met2 for the detailed router. It ended over the adjusted capacity on 483 gcell edges, by 529 tracks, though every one of those edges still had free tracks. The congestion report put them in two places: over the register-file read multiplexers of lane 1 (x 1,500 to 1,800 um, y 600 to 1,050 um, tightest at 1,600 to 1,628 um by 883 to 911 um) and over the engine's carrier registers beside the west macros.

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:12 usage:15 congestion:3
   	bbox = (1621.5000, 883.2000) - (1628.4000, 890.1000) on Layer -

The hot gcells hold clusters of ``a22o`` and ``a221oi`` cells (98 cells in 40 by 35 um) that select one of 16 carriers' registers. Since the tracks were there, the reserve itself was too large for this density. It was lowered to 25% on met1 and 20% on met2, with 10% kept on met3 and met4.

.. list-table::
   :header-rows: 1

   * - Adjustment met1 / met2 / met3 / met4
     - Edges over adjusted capacity
     - Tracks over
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 483
     - 529
   * - 0.35 / 0.25 / 0.1 / 0.1
     - 54
     - 56
   * - 0.25 / 0.2 / 0.1 / 0.1
     - 6
     - 6

The few edges left are over the reserve only, and a routability check of the placed design (a trial route without timing) found no crowded place. The detailed router confirmed it below.

Router markers
--------------

The first detailed route ended with 94 markers (60 shorts and 34 spacing faults, on met3 and met4), none of them in the standard-cell area:

.. code-block:: text

   violation type: Short
   	srcs: net:u_engine._00158_ inst:u_engine.u_hist\[1\].u_macro
   	bbox = (184.5000, 427.9000) - (184.8800, 427.9800) on Layer met3
   violation type: Metal Spacing
   	srcs: net:u_lane\[0\].u_lane._00010_ obstruction:
   	bbox = (2256.4500, 950.1350) - (2256.6100, 952.7000) on Layer met4

Eighty-six lay on met3 and met4 pins of the six SRAMs, within 1 um of the macro edges. Each such pin lies within 0.56 um of a reserved met4 track, whose blockage stopped 0.3 um outside the edge. A straight exit then passes 0.01 um from the blockage, and a via down to met3 lands on the macro's own met3 obstruction 0.62 um inside the edge. A met4 jog below the edge needs its own 0.3 um width and 0.3 um of spacing to the pins above and to the blockage end, so the blockages now stop 1.0 um outside the edge (``RESERVED_TRACK_STOP``).

The other 8 were met3 spacing between the ``vccd1`` stubs and the SRAM ring fence. The checker merges the fence into metal over 3 um wide, which needs 0.4 um, and the stubs left 0.3 um. Each stub is now 0.1 um narrower than its ring on both sides.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
     - Router markers
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - 0.3 um track stop
     - 6
     - 94
     - 0.616
     - 0.104
   * - 1.0 um track stop, narrower stubs
     - 8
     - 0
     - 0.743
     - 0.075

Slack of the first row is from global routes, and of the second from extracted parasitics (maximum rules at the slow corner, minimum at the fast one), both in functional mode. The compliance check of the routed DEF found no shape on a reserved track with the 1.0 um stop. The specification still gives 0.3 um, and the compliance script defaults to that figure, so both must follow before sign-off reads the new layout.
