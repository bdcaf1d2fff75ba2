Power of release 1.0.2 by group
===============================

Release 1.0.2 draws 120.35 mW on the bench workload (run pw-1.0.2). Almost a third of it is taken by registers whose clock is never gated, and another fifth by the ``clk`` tree that feeds them. This record splits the total by group of cells and the registers by unit, as the baseline for the clock gating of release 1.1.

Run
---

Run pw-1.0.2 was ``signoff run --only power`` at commit ff4b495, whose RTL equals that of a162167, on layout route-7. It ran the power check alone, so its verdict is PARTIAL, and the check passed:

.. code-block:: text

   annotated  pass  100 % (at least 95), of 314010 pins
   total      pass  120.4 mW on the run test=workload, mode func, corner tt_025C_1v80

``make power-breakdown POWER_RUN=build/signoff-pw102`` read the run's per-instance table and report with the routed netlist and DEF of route-7 in 4.2 s. Its total equals the report's ``power_mw`` to 0.001 mW.

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - registers, gated
     - 9,892
     - 2.05
   * - registers, ungated
     - 10,174
     - 38.68
   * - combinational cells
     - 54,338
     - 12.56
   * - clock tree of ``clk``
     - 2,990
     - 25.91
   * - clock tree of ``host_clk``
     - 158
     - 0.45
   * - clock gates
     - 338
     - 0.78
   * - SRAMs, from Liberty
     - 6
     - 23.93
   * - SRAMs, fixed charge of the locked limits
     - 
     - 16.00
   * - fill, tap and antenna diode cells
     - 232,193
     - 0.00
   * - total
     - 310,089
     - 120.35

A register is gated when its clock pin traces back through buffers and inverters alone to the output of a clock gate, and ungated when it traces to the ``clk`` or ``host_clk`` port. Every register traced to one or the other, and every clock gate sits on one of the two trees. The clock tree is every buffer and inverter on those paths, whatever its cell. The SRAM Liberty views carry 23.93 mW, and sign-off adds the fixed charge of 3 mW per 512x32 macro and 2 mW per 256x32 macro from the locked limits, which makes 39.93 mW. The report's own split of the total (sequential 40.73 mW, combinational 12.56 mW, clock 27.14 mW, macros 39.93 mW) agrees with these groups, its clock figure being the two trees and the clock gates together.

Registers by unit
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated
     - mW
     - Ungated
     - mW
     - Clock gates
   * - ``u_lane[0]``, pipeline, rings and queue
     - 0
     - 0.000
     - 2,705
     - 10.365
     - 0
   * - ``u_lane[0].u_lane.u_registers``
     - 1,536
     - 0.019
     - 32
     - 0.121
     - 48
   * - ``u_lane[1]``, pipeline, rings and queue
     - 0
     - 0.000
     - 2,705
     - 10.392
     - 0
   * - ``u_lane[1].u_lane.u_registers``
     - 1,536
     - 0.019
     - 32
     - 0.121
     - 48
   * - ``u_engine.u_loops.u_cordic``
     - 0
     - 0.000
     - 1,933
     - 7.769
     - 0
   * - ``u_engine.u_loops``, other
     - 2,724
     - 1.971
     - 1,025
     - 3.753
     - 23
   * - ``u_engine.u_carriers``
     - 1,088
     - 0.007
     - 128
     - 0.483
     - 115
   * - ``u_engine``, other
     - 0
     - 0.000
     - 669
     - 2.434
     - 0
   * - ``u_host_if``
     - 3,008
     - 0.031
     - 822
     - 2.760
     - 104
   * - ``u_cnv_if``, ``u_tu_if``, ``u_frame_seq``, ``u_core_reset``
     - 0
     - 0.000
     - 123
     - 0.483
     - 0
   * - total
     - 9,892
     - 2.049
     - 10,174
     - 38.682
     - 338

The gated registers hold words that change rarely and draw 0.2 uW each. The ungated ones draw 3.8 uW each on average. The lanes' ring registers alone (``sum_i_ring``, ``sum_q_ring``, ``phase_ring``) are 3,008 registers and 11.1 mW.

Instance names
--------------

The power table writes each instance as the routed netlist names it, without the escape character. Registers keep their RTL path with the generate index in brackets and a suffix for the synthesized register type (``u_lane[0].u_lane.sum_i_ring[3][5]$_DFF_P_``), and a register's unit is the leading part of that path, one level deeper for the lanes' register files and the engine's carriers, loops and CORDIC. Clock gates keep their path as well (``u_lane[0].u_lane.u_registers.g_carrier[3].u_freq_gate.u_cell``), except the 28 copies made by the repair, which carry the path flattened with underscores behind a ``clone_N_`` prefix (``clone_1_u_engine_u_carriers_u_carrier_10__u_field_0__u_clock_gate_u_cell``) and are given the unit whose flattened path begins their name. Combinational cells keep only their top-level instance (``u_engine._16425_``), since synthesis flattened each unit. Repair cells (``rebuffer``, ``hold``, ``remap``, ``port_buffer``, ``load_slew``, ``max_cap``, ``sram_pin_buffer``, ``antbuf``) and tree cells (``clkbuf_leaf_N_clk``, ``clkbuf_N_N__f_clk``) have names of their own with no path. Fill, tap and antenna diode cells are in the DEF only, so the script reads the DEF's components for them.

Against the planning figures
----------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Planning figure (mW)
     - pw-1.0.2, traced (mW)
     - pw-1.0.2, by cell name (mW)
   * - registers
     - 40.7
     - 40.73
     - 40.73
   * - combinational cells
     - 27.5
     - 12.56
     - 27.46
   * - clock buffers
     - 11.5
     - 26.36
     - 11.45
   * - clock gates
     - 0.8
     - 0.78
     - 0.78
   * - SRAMs
     - 39.9
     - 39.93
     - 39.93
   * - ungated registers of the lanes
     - 4,174 registers, 15.9
     - 5,474 registers, 21.00
     -
   * - ungated registers of the CORDIC and its gain stages
     - 1,933 registers, 7.8
     - 1,933 registers, 7.77
     -
   * - other ungated registers
     - 3,458 registers, 13.1
     - 2,767 registers, 9.91
     -

The planning figures for combinational cells and clock buffers are reproduced when the clock tree is taken as the cells of type ``clkbuf``, ``clkinv`` and ``clkdlybuf``. The tree builder also used plain ``buf`` and ``inv`` cells: 1,814 of them sit on the two trees and draw 15.17 mW, of which 14.30 mW is in the 1,161 ``buf`` cells. Another 1,159 cells of the clock types are hold and repair buffers on data paths and draw 0.26 mW. Tracing moves 14.91 mW from the combinational group to the clock tree, and the traced split is the one that gating can reduce.

The planning split of the ungated registers could not be reproduced from the netlist. The CORDIC agrees exactly, but its total is 609 registers and 1.9 mW lower than the trace, with 1,300 fewer registers in the lanes and 691 more elsewhere. Every register that the trace calls ungated reaches ``clk`` or ``host_clk`` through buffers and inverters alone, so the 609 are not behind a clock gate in route-7. Release 1.1 should take its targets from the traced figures.

Checks of the script
--------------------

``make power-breakdown-bad`` gives the script two copies of the table, and each is rejected for its own cause:

.. code-block:: text

   FAIL build/power/bad/garbled.tsv: line 1000 is not parsed: 'FILLER_0_879\tsky130_fd_sc_hd__fill_8\t0.0\t0.0\t0.0e-'
   FAIL total 121.352 mW differs from the report's power_mw 120.352 mW by +1.000 mW

The script also fails when the table, netlist, DEF, limits or report is missing, when the report's power check did not pass, when an instance of the table is missing from the netlist or the DEF or has another cell there, when a cell is of no known kind, and when a register's clock reaches neither a gate nor a port. These causes were each seen once by hand and have no bad case of their own. Glitch power is left out of the run, because its activity comes from a simulation without cell delays, and the SRAM power is an estimate that rests on the fixed charge.
