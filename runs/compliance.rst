Rule compliance on the routed layout
====================================

The compliance report (``make compliance``) of route-13, the layout of release 2.0, in run comply-1:

.. code-block:: text

   rule                              checked  faults  verdict
   reserved met4 tracks         78696 shapes     121  MISS
   clock layers            1536 of 1536 nets       0  pass
   padding                       39353 cells       0  pass

   121 shapes on reserved tracks, 121 in the 1.00 um strips at SRAM met4 pin edges, 0 elsewhere

   2 passed, 0 failed, 1 missed

The statement of work's rule, that no block shape lies on a reserved met4 track outside the macros, is missed by 121 shapes in the strips at the SRAM pin edges. Outside the strips no shape lies on a reserved track. The shapes are the access of SRAM met4 pins that lie under reserved tracks, which can only be reached on met4 at the macro edge: 42 via3 landings and 79 met4 wires (23 of them jogs across a track) of 61 nets to 59 SRAM pins, none more than 0.625 um outside its SRAM edge. The LEF abstract blocks the strips together with the SRAMs, so the chip's routes on these tracks end at the strip.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Edge
     - Shapes
     - Nets
     - Pins
   * - ``u_engine.u_hist[0].u_macro``
     - south
     - 14
     - 7
     - 7
   * - ``u_engine.u_hist[1].u_macro``
     - north
     - 18
     - 10
     - 10
   * - ``u_engine.u_state.u_macro``
     - north
     - 20
     - 11
     - 11
   * - ``u_engine.u_state.u_macro``
     - south
     - 13
     - 5
     - 4
   * - ``u_engine.u_telem.u_macro``
     - north
     - 10
     - 5
     - 5
   * - ``u_engine.u_telem.u_macro``
     - south
     - 12
     - 6
     - 6
   * - ``u_lane[0].u_lane.u_table.u_macro``
     - south
     - 15
     - 7
     - 7
   * - ``u_lane[1].u_lane.u_table.u_macro``
     - north
     - 19
     - 10
     - 9

The report names the pins of each edge and lists the shapes. The miss is listed with its figure in ``tests/cases/listed_misses.tsv``, and on the routed layout the check passes only while it gives exactly that miss. A shape on a reserved track anywhere else fails the rule.

The layout of run route-6, with a buffer beside every SRAM address and mask pin, had two clock nets behind clock gates (u_host_if._00079_, u_engine._00279_) reaching the gate's output pin with 1.06 um of met1, past the report's 0.5 um pin-access allowance. That change was taken out again.
