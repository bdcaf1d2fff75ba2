Integration notes
=================

The chip places four copies of ``cpa_slice``, one per SQUID readout comb. The copies are identical: the same GDS, LEF, Liberty and netlist serve all four, and the block needs nothing from the chip beyond what is stated here.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS, with pin shapes on the pin and label datatypes
     - ``make gds``
   * - LEF abstract, pins and obstructions on met1 to met4, the reserved met4 tracks left open
     - ``make lef``
   * - Liberty timing model, one file per corner, each written in a session of its own
     - ``make liberty``
   * - final netlist, and SPEF per corner
     - ``make netlist spef``
   * - SDC per mode
     - constraints/

``make handoff`` makes them all in build/flow/final.
   * - pin order
     - flow/pin_order.txt

Placement of copies
-------------------

Every fourth met4 track, counted from the die origin, is reserved for the chip's timing and test routes, with tracks at 0.46 + 0.92k um and the reserved ones at k = 0 modulo 4. The block carries no shape on them. A copy keeps the chip's pattern when its origin lies on a multiple of 3.68 um in x from the chip's pattern origin. The block's width is 3.68n + 0.92 um, so a copy mirrored about the y axis keeps the pattern as well. Copies may be mirrored about the x axis freely, since the rule concerns vertical tracks only. Rotation by 90 degrees is not allowed.

Power
-----

The supply pins (``VPWR``, ``VGND``) are the block's met4 straps. The chip joins them from met5. The block's drop analysis assumes horizontal met5 straps at a 200 um pitch, crossing the block's met4 straps, as the feed points. A chip grid with a coarser met5 pitch must be analysed again. The block's static drop limit is 3% of the supply on each rail, and the chip grid's own drop adds to it.

Clocks and timing
-----------------

``clk`` enters on the south edge and ``host_clk`` on the north edge. The block's insertion delay on ``clk`` is at most 3.5 ns at the slow corner. The converter port timing in the Liberty model counts from the block's clock pin. The chip should time the converter interface against a virtual clock with 3.5 ns latency, as the block's own check does, since the converters retime across the die.

Resets are asynchronous and active low, one per clock. They may be asserted at any time and are released through synchronizers inside the block.

Test
----

In scan shift, ``scan_en`` and ``test_mode`` are 1, both clocks run at 20 MHz, and the eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 is clocked by ``host_clk``, the others by ``clk``. ``test_mode`` bypasses the reset synchronizers and must be 0 in functional mode.
