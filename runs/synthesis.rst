Trial synthesis
===============

The first synthesis of the complete RTL sizes the slice before ``LANES`` is fixed. It maps to the slow corner (``ss_100C_1v60``) under the functional constraints, keeps every RTL register, and keeps the six units apart so that each one is counted. The netlist is ``build/syn/cpa_slice.v``, with the reports beside it.

.. code-block:: sh

   make synth
   make synth SYN_DIR=build/syn/lanes3 SYN_LANES=3
   make equiv

Size
----

The counts come from ``build/syn/cells.rpt`` and agree with a count of the instances under each unit's path in the flat netlist. Registers are flip-flops. Each total includes the clock gates, the buffers and tie cells, and the six SRAM macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Planned cells
   * - ``lane`` 0
     - 15,675
     - 4,273
     - 10,500
   * - ``lane`` 1
     - 15,518
     - 4,273
     - 10,500
   * - ``engine``
     - 26,551
     - 7,567
     - 9,000
   * - ``host_if``
     - 8,583
     - 3,830
     - 4,500
   * - ``cnv_if``
     - 332
     - 66
     - 500
   * - ``frame_seq``
     - 79
     - 19
     - 400
   * - ``tu_if``
     - 58
     - 36
     - 200
   * - top level (core reset synchronizer)
     - 93
     - 2
     -
   * - total
     - 66,889
     - 20,066
     - 35,500

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Standard-cell area (um2)
   * - 2
     - 66,889
     - 20,066
     - 769,970
   * - 3
     - 84,572
     - 25,063
     - 975,887

Both totals lie above the 38,000 cells of the statement of work, and two lanes lie nearer to it, so the count favours ``LANES = 2``. At two lanes the slice is 1.76 times that figure and has more than twice the planned 9,000 registers. The engine is nearly three times its estimate, ``host_if`` nearly twice, and each lane half as large again.

Sign-off counts 66,490 logic cells in this netlist (buffers and ties aside). The locked limits plan 76,000 cells, twice the statement of work, so their bound of 1.5 times the plan (114,000) would not catch this growth. The configuration therefore adds a goal of 57,000 logic cells, 1.5 times 38,000, which fails until the engine, ``host_if`` and the lanes shrink.

Timing
------

Synthesis's own estimate of the layout, with the large fan-outs buffered, wires and a clock tree, meets the 12.5 ns clock with 0.02 ns to spare. Timed as written, with ideal clocks, wire loads from fan-out alone and no repair, the netlist misses by up to 3.25 ns, with a total of -959 ns over the failing endpoints. The worst endpoint of each group is listed below.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start
     - Slack (ns)
   * - ``u_engine.u_loops.u_cordic.u_gain_x.low_terms[31]``
     - ``u_cordic.u_iteration[15].u_stage.x_out[0]``
     - -3.25
   * - ``u_lane[0].u_lane.u_products.carrier_term[17]``
     - ``u_products.product_quadrant[1]``
     - -3.07
   * - ``u_engine.u_loops.u_cordic.u_iteration[3].u_stage.y_out[27]``
     - ``u_iteration[2].u_stage.vectoring_out``
     - -3.01
   * - ``u_engine.u_loops.alpha``
     - ``u_loops.fit_shift[2]``
     - -2.22
   * - ``u_engine.u_loops.theta_new``
     - ``u_loops.u_hold_loops.stage[535]``
     - -2.08
   * - ``u_cnv_if.cnv_nuller_data[1]``
     - ``u_lane[0].u_lane.nuller_sum[0]``
     - -1.89
   * - ``u_host_if.u_parser.address[11]``
     - ``u_parser.request_address[1]``
     - -0.97

The CORDIC gain correction multiplies the last iteration's output by a constant in one stage. Its worst path is a carry chain of 30 gates, and the last gate, left at its smallest size by synthesis, drives 13 pins:

.. code-block:: text

   0.9660   0.9660 ^  11  u_engine/u_loops.u_cordic.u_iteration[15].u_stage.x_out[0]$_DFF_P_/CLK -> Q (sky130_fd_sc_hd__dfxtp_2)
   0.8678   2.2351 v   2  u_engine/_28500_/CIN -> COUT (sky130_fd_sc_hd__fa_2)
   ...
   1.7957  14.6592 ^  13  u_engine/_35111_/A1 -> Y (sky130_fd_sc_hd__a31oi_1)
          14.6592   arrival at u_engine/u_loops.u_cordic.u_gain_x.low_terms[31]$_DFF_P_/D
          11.4080   required
          -3.2511   slack (violated)

Sizing that gate and buffering its load, which layout does in any case, should recover about 1.4 ns. The rest is logic depth. In the lane's term stage the quadrant register steers the sign of every product bit, and in the loops the shift count of the fit drives a wide shifter, so both start with a large fan-out that layout buffers too. The CORDIC gain stage and its early iterations, the lane's term stage and the loop updates are the paths to watch at the first placement. If they still miss after repair, the gain product and the term can each be split over two stages, and the shift count and the quadrant sign copied per word, all within the unit's own pipeline. The lane sums also reach the DAC registers in ``cnv_if`` with 1.89 ns missing before repair, and that path has no spare cycle.

Equivalence
-----------

The equivalence checker compares the netlist with the RTL, with ``scan_en`` held at 0 and both clocks listed. Glitches on clocks and resets are not looked for, because the design has two clocks. The RTL gives x in the engine, where 2-bit lane indexes and 5-bit carrier indexes can read past the end of arrays of two and 32 entries (``rtl/engine.sv``, ``rtl/engine_carriers.sv`` and ``rtl/engine_loops.sv``). The first job required the netlist to match every value that such an x could take, and gave no answer. The job now lets an x of the RTL take whichever value the netlist has, wherever the reference shows one, and the netlist was proved equal.

.. list-table::
   :header-rows: 1

   * - An x of the RTL
     - Wall time
     - Verdict
   * - must match every value
     - stopped after 12 minutes
     - none
   * - may take any value
     - about 30 s
     - equivalent (exit 0), six macros compared at their pins

Checks
------

On this netlist an early sign-off run (``--early build/syn/cpa_slice.v``) passes ``sdc``, ``constrained`` and ``exceptions`` in both modes, ``lock`` and ``design`` pass, and ``crossings`` passes on a DEF written from the netlist without placement. None of these judges slack. Timing against the SRAMs rests on their typical views with a 10% derate, so those paths are estimates.

The converter ports were timed against the chip's virtual clock on the first routed layout, which was built from an earlier netlist of the same units. At the slow corner, with a clock insertion delay of about 2.8 ns, the worst input has 1.12 ns of setup slack and 1.33 ns of hold slack, and every output meets setup. The kept bad case (``tests/cases/cnv_ports_logic_before_register.v``) fails the check by 2.57 ns on its strobe input, as it should.

Not checked at this stage: hold inside the block, which synthesis does not time, and the equivalence of the placed netlist, whose only layout so far comes from older RTL.
