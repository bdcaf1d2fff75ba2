Buffer at every SRAM address and mask pin (taken out again)
===========================================================

The slew margin and the tie separation of route-5 left the SRAM address pins as they were. The whole sign-off run full-3 still found them over the 0.1 ns limit:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 29 pins over; worst u_engine.u_state.u_macro/addr0[7] 0.1311 ns (at most 0.1), ...

The driven pins were reached through 130 to 170 um of wire from their drivers. For route-6 every address and mask pin of the six macros was given a buf_8 of its own at the pin after the clock tree, kept from later repairs. The rest of the flow was that of route-5.

A timing session in the router on the routed layout found five pins still over the limit, at most 0.114 ns, all tied port-1 address pins on macro edges without rows. Sign-off's own extraction of the same layout, in run full-4, found 24 pins over, up to 0.390 ns, the worst on tied port-1 address pins. The buffers of tied pins hang on a tie net, and a buffer meant to stand beside a pin on an edge without rows is legalized into the nearest row, so each such tie net only grew. That accounts for the slow tied pins. It does not account for the two timings disagreeing by about 0.28 ns at the worst pin (0.114 against 0.390 ns) and by 5 pins against 24. The records do not say whether both worst figures belong to the same pin, nor which parasitics the router's session used. The cause of the disagreement was not found in this run. The pending list first carried the router's 0.114 ns as the figure of full-4, and the sign-off figure replaced it when the buffers were taken out.

The compliance report of the layout also failed on two clock nets:

.. code-block:: text

   clock layers            1073 of 1073 nets       2  FAIL
     u_host_if._00079_: met1 wire (1704.460 1081.300) (1705.520 1081.440)
     u_engine._00279_: met1 wire (213.140 871.520) (214.200 871.660)

Both nets leave a clock gate, and the router reached the gate's output pin with 1.06 um of met1, where the report allows 0.5 um for pin access. Route-5 had the same clock tree and no such net. full-4 passed 25 checks and failed mutants, electrical, goals and the project's compliance check. The per-pin buffers were taken out again, and the flow is back at the configuration of route-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-6
   * - Setup WNS, table of runs (ns)
     - 0.149
     - 0.240
   * - Hold WNS, table of runs (ns)
     - 0.070
     - 0.073
   * - Setup and hold slack, sign-off (ns)
     - 0.228 and 0.077 (full-3)
     - passed, figures not recorded (full-4)
   * - Router markers
     - 0
     - 0
   * - SRAM pins over the slew limit, sign-off
     - 29, worst 0.131 ns (full-3)
     - 24, worst 0.390 ns (full-4)
   * - SRAM pins over the slew limit, router's timing session
     - not recorded
     - 5, worst 0.114 ns
   * - Clock nets off met3 and met4, compliance
     - 0
     - 2
   * - Utilization, routed
     - 48.06%, 1,020,225 um2 of cells
     - 48.5%, 1,029,467 um2 of cells
   * - Cell area, sign-off (um2)
     - 984,794 (full-3)
     - not recorded
   * - Clock insertion delay, slow corner (ns)
     - 3.172 to 3.424, mean 3.292
     - not recorded
   * - Sign-off checks passed
     - 26 (full-3)
     - 25 (full-4)

The table of runs does not say whether route-6's slack comes from sign-off or from the router's final report. The number of buffers inserted was not recorded. The 29 address pins of route-5 stay open, up to 0.031 ns over the specification's limit.
