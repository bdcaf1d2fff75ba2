Frozen outline, SRAM pin drivers and ties
=========================================

Route-7 is the first layout at the outline fixed at RTL freeze, 2,760.92 by 1,376.32 um. It also closes the SRAM address-pin slew, which had stayed open since full-3.

Cause, pin by pin
-----------------

Run elec-2 repeated the slew item of full-3 on the rebuilt route-5 layout, 29 pins up to 0.131 ns:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 29 pins over; worst u_engine.u_state.u_macro/addr0[7] 0.1311 ns (at most 0.1),
     u_lane[0].u_lane.u_table.u_macro/addr0[0] 0.1308 ns (at most 0.1)

Each pin's driver, its place and its routed wire were read from the database. The pins fall in three groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Driver and wire
     - Slew (ns)
   * - engine address pins on the west channels (``hist``, ``telem``, ``state``)
     - 24
     - a buf_12 from the repair, placed below or above the macro beside its source register, 145 to 220 um of wire up the channel, which a soft blockage kept free of cells
     - 0.102 to 0.131
   * - lane 0 table ``addr0[0]``, ``addr0[1]``
     - 2
     - a clkinv_16 10 to 20 um from the pin, fed by an inv_1 through 46 fF with a 0.57 ns input slew
     - 0.128 to 0.131
   * - tied port-1 pins on the top and bottom edges of the corner macros
     - 4 (2 over in full-3)
     - a tie cell 424 um away, 610 to 630 um of wire, since those edges face the die edge and no row
     - 0.102 to 0.110

Every port-1 pin of the four corner macros is tied, and the side and end edges where they lie faced no rows, because those macros stood flush with the core. Their ties were legalized 75 to 424 um away.

Route-6 had put a buf_8 at every address and mask pin. Route-6 was rebuilt from its commit for run elec-r6, which repeated full-4's figure (24 pins, worst ``u_engine.u_hist[1].u_macro/addr1[1]`` 0.390 ns). On that pin, the buffer stood 424 um away, in the nearest row, and hung on a tie. The router's timing session and sign-off disagreed for two reasons, found by timing the same pin with each timer and each set of parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Router's timer (ns)
     - Sign-off's timer (ns)
   * - the flow's extraction
     - 0.109
     - 0.302
   * - sign-off's extraction
     - 0.181
     - 0.390

Sign-off's extraction gives the 424 um wire 98.5 fF, against 75.3 fF in the flow's, and sign-off's timer degrades the slew along a long resistive wire about twice as much as the router's. On short nets the two agree: on rebuilt route-5 the flow's extraction read within 0.005 ns of sign-off for the driven pins. Slew on long nets is therefore judged by sign-off alone, and the fix keeps every such net short.

Fix
---

* The corner macros stand a strip of rows clear of the core on their outer sides (26.5 um plus up to one track period) and ends (11 um plus up to one routing tile), so every port-1 pin faces a row. The west channels widen from 34 to 63 um, which takes the rest of the 70 um.
* After global placement each driven address and mask pin gets a buf_6 at the pin, and each tied pin's own tie is moved to it. Both are fixed once legalized. Every driver then stands within 18 um of its pin and every tie within 15 um.
* The tap command's halo removed whole rows from the new strips, including rows 12 um below a macro, so the rows are cut around each macro by script with the 5 um halo and the tap command gets none.
* With the strips, the grid builder moved a ground strap that a macro's keep-out cut into the east strip and onto a reserved track (326 shapes, found by the floorplan check). The straps were also 0.8 um west of their plan, because the builder counts the offset to the strap centre. The offset is corrected, and the corner macros are placed so that each strip holds a whole strap of each net, after which the builder moves none.

Clock tree
----------

At 400 um between tree cells the new floorplan gave a tree of 19 levels and 3.85 to 3.95 ns at the builder, and 3.96 ns mean insertion once routed, over the 3.5 ns limit. Removing the strip blockages (3.81 to 3.92 ns) or the pin buffers (3.96 to 4.09 ns) did not change it, so neither caused it. The spacing did, and not monotonically, as the builder's own estimates show:

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Levels
     - Builder's latency (ns)
   * - 300 um
     - 16 to 18
     - 3.67 to 3.80
   * - 400 um
     - 18 to 19
     - 3.85 to 3.95
   * - 500 um
     - 14 to 15
     - 3.27 to 3.36
   * - 600 um
     - 15 to 17
     - 3.53 to 3.64
   * - 400 um, slew aim 0.3 ns
     - 15 to 18
     - 4.36 to 4.45
   * - 400 um, clkbuf_8 and clkbuf_16 only
     - 16 to 20
     - 5.29 to 5.51
   * - 400 um, no inverters
     - 16 to 21
     - 5.19 to 5.28

With 500 um the routed insertion read 3.25 to 3.50 ns. The latest registers sat behind clock gates that the builder's copies and the repairs had left at drive 1 or 2 (63 and 40 of 338). Sizing them back to drive 4 after the tree and keeping them there gave 3.26 to 3.49 ns, which leaves 11 ps under the limit.

Worst paths
-----------

The worst path of each group in sign-off run full-5, func mode, setup at ss and hold at ff:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slack (ns)
     - Path
     - Limited by
   * - ``clk``
     - setup
     - 0.299
     - ``u_engine.state_read_data[1]`` to ``u_hold_reference_sum.stage[15]``
     - a ripple of 13 full adders, 0.75 ns each, behind the state memory's read register
   * - ``host_clk``
     - setup
     - 6.292
     - ``host_tx_ready`` to ``u_port.owed[4]``
     - the input budget of the host link
   * - asynchronous
     - recovery
     - 2.659
     - core reset synchronizer to the carrier fit registers
     - the buffer tree of the synchronized reset
   * - path delay
     - setup
     - 4.062
     - request FIFO word to ``u_registers.sync_drops``
     - the crossing's maximum delay of one period
   * - ``clk``
     - hold
     - 0.093
     - ``u_lane[0].sum_q_ring[5][5]`` to ``sum_q_ring[4][5]``
     - a register-to-register shift with no logic between
   * - ``host_clk``
     - hold
     - 0.084
     - response queue row to ``host_tx_data[0]``
     - the same, at the link's output register
   * - asynchronous
     - removal
     - 0.162
     - host reset synchronizer to ``u_port.rx_remaining[4]``
     - the synchronized reset's tree at the fast corner

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (elec-2)
     - route-7a, first redraw (elec-3)
     - route-7 (full-5)
   * - SRAM pins over 0.1 ns, sign-off
     - 29, worst 0.131 ns
     - 0
     - 0
   * - worst SRAM pin slew, flow's extraction (ns)
     - 0.132
     - 0.083
     - not recorded
   * - setup and hold slack, sign-off (ns)
     - 0.228 and 0.077
     - 0.368 and 0.075
     - 0.299 and 0.084
   * - router's final report, func slow setup and fast hold (ns)
     - 0.149 and 0.070
     - 0.057 and 0.093
     - 0.221 and 0.090
   * - clock insertion, slow corner (ns)
     - 3.17 to 3.42
     - 3.85 to 4.08
     - 3.26 to 3.49
   * - reserved-track supply shapes, floorplan check
     - 0
     - 326
     - 0
   * - overflowing global-route edges after repair, all with free tracks
     - not recorded
     - 29
     - 19
   * - router markers
     - 0
     - 0
     - 0
   * - utilization, routed
     - 48.06%
     - 46.35%
     - 46.39%

Route-7a had the tap command's halo, the unmoved straps and 400 um between tree cells. Route-7 is the flow of the commit that redrew the floorplan, and its sign-off figures come from the clean run full-5. Utilization is the project's script, on the routed design. It reads 46.39% against the statement of work's 46%, since the outline was derived from route-5's cell area and the pin buffers and ties, the taps of the strips and the larger tree add about 8,600 um2 of cells. The slew figures rest on the SRAMs' typical-only views and are estimates.
