Whole sign-off runs
===================

Four whole runs of the sign-off command were made, each on the layout of the run named beside it, with ``signoff run signoff/cpa_slice.toml -j 6``. The design is not signed off.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Passed
     - Failed
   * - full-1
     - route-3, RTL older than the synthesized netlist
     - 17
     - mutants, gatesim, equiv, rtl, power, ir, drc, lvs, electrical, sdc, constrained, goals, record
   * - full-2
     - route-4 (stopped during drc)
     - 24
     - electrical, mutants
   * - full-3
     - route-5
     - 26
     - mutants, electrical, goals
   * - full-4
     - route-6 (taken out again)
     - 25
     - mutants, electrical, goals, compliance (project check)

full-1
------

The layout was older than the RTL, so equiv, rtl, gatesim, power and ir failed on the layout's netlist, and lvs stopped inside the command on it. The other failures were real:

.. code-block:: text

   fail port_buffers: 35 ports meet logic with no buffer or pad between: cnv_adc_valid, cnv_carrier_data[0], ...
   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
   fail rule/npc.2: 13 of 'npc.2 : min. npc spacing ...' at (116.00, 801.24) in cpa_slice, ...
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Every port now gets a buffer at its pin after the clock tree (run route-3), the scan ports are timed in the functional mode too, and and2_0 is padded like conb_1, since every npc.2 marker lay where an and2_0 abutted an o21ai_0 or a buf_1. The bench gained checks for three of the surviving mutants.

full-2 and full-3
-----------------

With the layout rebuilt from the current RTL, equiv, rtl, gatesim from random starts, power, ir, lvs and drc pass. Setup slack is 0.228 ns and hold slack 0.077 ns over both modes and all three corners (full-3). Two items stayed open:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 29 pins over; worst u_engine.u_state.u_macro/addr0[7] 0.1311 ns (at most 0.1), ...
   fail logic_cells: 65792 (at most 57000)

The address pins were driven through 130 to 170 um of wire, and one tie cell served port-1 pins 424 um apart. A slew margin on the repair after global routing and a separation for tie cells left them as they were, so route-6 gave every address and mask pin a buf_8 of its own beside the macro after the clock tree.

full-4
------

On route-6 a timing session in the router found five tied port-1 pins on macro edges without rows still over the limit, at most 0.114 ns, but sign-off's own extraction found 24 pins over, up to 0.390 ns, the worst on tied port-1 address pins. The buffers of tied pins hang on a tie net, and a buffer meant to stand beside a pin on an edge without rows is legalized into the nearest row, so the tie net only grew. The same layout had two clock nets behind gates with 1.06 um of met1 at a gate pin (compliance report). The per-pin buffers were taken out again, and the flow is back at the configuration of route-5, whose rebuild gives the same timing (setup +0.149 ns, hold +0.070 ns in the router's final report) and utilization (48.06%). The logic cell count is the subject of the synthesis record. The clock insertion delay of the layouts is the subject of cts-2.

Not run: density rules, Magic's full rules, and faults (none are listed).

mut-1 and elec-1
----------------

The flow, back at the route-5 configuration, was rebuilt from synthesis to the final views on a new machine. ``signoff run --only lock,design,mutants`` (mut-1) and ``--only slack,electrical`` (elec-1) on that rebuild gave full-3's figures again: 25 of 30 mutants caught, setup slack 0.2277 ns, hold slack 0.0768 ns, and the same 29 pins over the slew limit:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 29 pins over; worst u_engine.u_state.u_macro/addr0[7] 0.1311 ns (at most 0.1), u_lane[0].u_lane.u_table.u_macro/addr0[0] 0.1308 ns (at most 0.1)
   note: survivor 11 (all): rtl/host_parser.sv:249: u_host_if.u_parser.item_first inverted in 'end else if (clear) begin'

Of the 29 pins, 27 are driven address pins and 2 are tied port-1 pins of the lane tables (``addr1[0]`` 0.103 ns, ``addr1[1]`` 0.102 ns). One survivor differs from full-3's list: the parser's first-word flag of a write held across a core reset. That write is carried out as an orphan with no response, and the flag only loads the response registers, so no output shows it.
