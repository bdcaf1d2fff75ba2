Path list at 10 ns
==================

The 100 MHz grade leaves about 8.2 ns of logic per stage at the slow corner, against 10.5 ns at 80 MHz. Before any change of the RTL, the layout of release 1.2 and a new placement of the folded RTL were timed against the grade's constraints (``constraints/func_100mhz.sdc``: ``clk`` at 10 ns with 0.375 ns of setup uncertainty, 5% OCV, converter ports at 6.5 ns, every crossing and reset bound at 10 ns) at ss, 1.60 V, 100 C, with the scan flops and clock gates in place. ``make path-list STAGE=...`` writes each endpoint within a threshold of failing with its launching register and the number of cells on its path (``flow/path_list.tcl``), and groups them by unit (``scripts/path_list.py``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Wires and clocks
     - Worst ``clk`` setup
     - Endpoints below 0
   * - pl-1
     - route-10 (release 1.2 and 1.3, synthesized at 12.5 ns)
     - extracted, tree built
     - -2.019 ns
     - 2,727 in 19 units
   * - pl-2
     - folded RTL synthesized at 10 ns, placed on route-10's floorplan
     - placement estimate, ideal clocks
     - +0.248 ns
     - 0
   * - pl-3
     - the same after the ``clk`` tree, at global route
     - global-route estimate, tree built
     - +0.315 ns
     - 0
   * - route-11
     - the same, routed with the clock tree ECO, filled
     - extracted, tree built
     - +0.076 ns
     - 0

Route-10 at 10 ns (pl-1)
------------------------

Route-10 was synthesized and repaired against 12.5 ns and misses 10 ns by up to 2.02 ns in every arithmetic unit. Worst endpoints by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack, ns
     - Cells on the deepest path
   * - lane products (``u_products``)
     - 417
     - -2.019
     - 36
   * - loop multiplier
     - 48
     - -2.011
     - 29
   * - CORDIC
     - 430
     - -1.974
     - 36
   * - lane top (``reg_rdata``, ``carrier_sum``)
     - 53
     - -1.832
     - 29
   * - engine top (``return_fit``)
     - 50
     - -1.824
     - 27
   * - loop fit (``tau_low``, ``tau_high``, ``alpha``)
     - 292
     - -1.775
     - 42
   * - hold reference sum
     - 4
     - -1.354
     - 20
   * - lane phase file
     - 332
     - -1.148
     - 31
   * - lane registers
     - 976
     - -1.144
     - 31
   * - converter interface (``cnv_carrier_data`` registers)
     - 32
     - -1.117
     - 33
   * - host parser
     - 15
     - -1.025
     - 24
   * - eight more units
     - 58
     - -0.852 to -0.020
     - 14 to 24

Reset recovery kept +0.69 ns (``u_engine.state_csb1``, SET_B) and the crossings' 10 ns bound +3.49 ns (``u_host_if.u_parser.state``). Hold at ff was +0.056 ns.

The folded RTL at 10 ns (pl-2, pl-3)
------------------------------------

Synthesis against the grade's constraints gave 72,682 cells, 4,749 more than at 12.5 ns (67,933). Which structures grew was not broken down. Its own report put the worst path at -3.05 ns, on the register files' write enables (``u_phase_file``, ``u_sum_file``), whose 344 nets of high fanout it leaves unbuffered for layout. Placed with route-10's floorplan, macros, pins and reserved tracks, and repaired by the placement stage, no endpoint fails. The endpoints within 0.5 ns of failing (pl-2):

.. code-block:: text

   unit                               group   endpoints  worst ns  cells
   u_lane[*].u_lane.u_products        clk            48     0.248     26
   u_engine.u_loops                   clk            10     0.266     26
   u_engine.u_loops.u_multiplier      clk             5     0.277     24
   u_engine.u_loops.u_hold_reference_sum clk          2     0.357     19
   u_engine.u_loops.u_cordic          clk             1     0.488     23
   66 endpoints below 0.5 ns in 5 units

Placed timing met the 10 ns period outright, inside the 5% margin that would have allowed routing. No report line called for a change of the RTL, so release 2.0 keeps release 1.3's RTL, and none of the restructurings that the plan lists (parallel-prefix adders, carry-save products, Booth recoding, copied select registers, retiming inside a unit) was made. The lane sums into the DAC registers, the CORDIC gain correction and the loop fit's shifter, which the plan named as paths to watch, all meet at placement.

Route-11
--------

The same netlist went through the designed ``clk`` tree, global and detailed routing and the clock tree ECO without any change to the flow's settings. The router left 0 violations after its last pass and the antenna check 0 nets. At 100 MHz (``make flow-report``, extracted wires):

.. code-block:: text

   timing func  slow  setup wns   0.076 tns     0.000  hold wns   0.384 tns     0.000
   timing func  fast  setup wns   2.374 tns     0.000  hold wns   0.066 tns     0.000
   timing shift slow  setup wns   0.621 tns     0.000  hold wns   0.421 tns     0.000
   timing shift fast  setup wns   7.084 tns     0.000  hold wns   0.066 tns     0.000

and at 80 MHz ``func`` slow +1.575 ns, fast hold +0.066 ns. The endpoints within 0.5 ns of failing (``make path-list STAGE=final``): 122 in five units, the CORDIC's gain stage (``u_gain_y.upper_sum[43]``, 26 cells, +0.076 ns), the lane products (+0.112 ns), the loop fit (+0.355 ns), the hold reference sum (+0.375 ns) and the loop multiplier (+0.414 ns). Reset recovery kept +2.51 ns and the crossings +3.53 ns.

The converter ports against the chip's 3.5 ns virtual clock (``make check-cnv-ports``) met at both budgets: at 8.1 ns input setup +1.00 ns, input hold +1.35 ns and output setup +3.18 ns; at 6.5 ns +0.10 ns, +1.35 ns and +2.28 ns. The clock report put the latest ``clk`` register at 2.981 ns, mean 2.784 ns, and the ``clk`` port registers within 0.111 ns of the mean (bound 0.20 ns at 10 ns).

The sign-off command's slack and electrical groups on route-11 at the grade (run so-1, ``--only slack,electrical``) passed 45 of 45 and 19 of 19 items, setup +0.254 ns and hold +0.054 ns over both modes and all three corners. That run took its design description from a copy with the bench's period set to 9.95 ns, since the grade's own description had not landed; neither group runs the bench.

Route-13
--------

Route-13 is route-11's netlist with the supply joins into the SRAM rings (*Supply joins into the SRAM rings*) and a free front before each output pin. In route-12, with the joins alone, the Liberty comparison found four ``host_tx_data`` clock-to-output arcs up to 14 ps early at the slow corner, on the four port buffers that the legalizer had put 19 to 24 um from their pins, where the logic filled the rows at the edge. The model counts the buffer's wire to the pin as pin capacitance and indexes its table from it, so a longer wire reads early at the chip's 20 fF. A placement blockage now keeps 5.52 by 8.16 um before every output pin free until the tree is built, with the tap and end-cap columns left out, and each output's buffer is fixed on the free site nearest its pin (``flow/pin_fronts.tcl``, ``flow/port_buffers.tcl``). The comparison then found no optimistic arc at any corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11
     - Route-13
   * - ``clk`` setup at 10 ns, ss (``func``)
     - +0.076 ns
     - +0.343 ns
   * - ``clk`` setup at 12.5 ns, ss (``func``)
     - +1.575 ns
     - +1.476 ns
   * - hold, ff
     - +0.066 ns
     - +0.075 ns
   * - converter ports at 6.5 ns (input setup, hold, output setup)
     - +0.10, +1.35, +2.28 ns
     - +0.11, +1.38, +2.14 ns
   * - converter ports at 8.1 ns
     - +1.00, +1.35, +3.18 ns
     - +1.01, +1.38, +3.04 ns
   * - latest ``clk`` register, mean
     - 2.981 ns, 2.784 ns
     - 3.087 ns, 2.893 ns
   * - ``clk`` port registers from the mean (bound 0.20 ns)
     - 0.111 ns
     - 0.139 ns
   * - optimistic Liberty arcs, slow corner
     - 82 (port buffers up to 55 um off)
     - 0
   * - router violations after the last pass
     - 0
     - 0

The figures come from ``make flow-report``, ``make flow-report-80mhz``, ``make check-cnv-ports``, ``make clock-report`` and ``make compare-views`` on each layout. Route-13 is the layout that ``make signoff`` builds at commit d56421b.
