Clock trunk layers and fill on reserved tracks
==============================================

Clock trunks
------------

The global router was given met3 and met4 for clock nets above the leaf level, and its guides kept to them. The compliance check of the first clean route still found wire on met1 and met2 on 538 of the 877 trunk nets, beyond the pin access around their cells:

.. code-block:: text

   clock layers              877 of 877 nets     538  FAIL
     clknet_8_9__f_clk: met2 wire (1263.320 887.840) (1263.460 904.980)

The guide of ``clknet_8_9__f_clk`` at that place held met4 alone, so the detailed router had left its guides. Routing these nets again with a lowest layer of met3 for the whole call rerouted every net and left 88,153 markers, so that approach was dropped. The trunk nets are now found by query before both routing steps and held to met3 and met4 by the router's own per-net layer setting, which both routers keep to.

.. list-table::
   :header-rows: 1

   * - Route
     - Trunk nets off met3 and met4
     - Router markers
   * - global route layers only
     - 538
     - 0
   * - trunk nets held to met3 and met4
     - 5
     - 0
   * - the five routed again on their own
     - 1
     - 0

The five left after the main route were met1 and met2 segments of 1 to 2 um beside the pins of tree cells, just past the 0.5 um that the compliance check allows for pin access. The detailed-route stage now checks the trunk nets by the same margin and routes the offenders again alone, twice at most. Four came out clean. The one left is ``u_lane[0].u_lane._00095_``, the 6 um net from a clock gate to the first inverter behind it, with 1.06 um of met1 between the two cells. It stays open.

Fill
----

Density fill does not keep off routing blockages. Of the 101,968 met4 fill shapes in the first final database, 71,941 lay within spacing of a reserved track, where the chip will route. Met4 is therefore left unfilled, and met1 to met3 keep their fill (2,724, 35,584 and 49,419 shapes). No fill shape lies inside a macro.
