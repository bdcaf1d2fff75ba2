Clock tree insertion delay
==========================

The first tree was built with a skew bound of 0.15 ns and the builder's default spacing between tree cells. The builder estimated its insertion delay at the slow corner at 3.86 to 3.91 ns, over the specification's 3.5 ns limit, with 1,022 leaf buffers and 14 to 17 cells from the port to a register. The capture clock of a reset recovery path shows where the time went:

.. code-block:: text

     1    0.136    0.229    0.586    0.613 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__bufbuf_16)
     2    0.095    0.188    0.277    0.890 v clkbuf_1_0_0_clk/Y (sky130_fd_sc_hd__clkinv_8)
     ...
     2    0.051    0.167    0.187    2.799 ^ clkbuf_8_19_0_clk/Y (sky130_fd_sc_hd__inv_6)
     1    0.005    0.111    0.233    3.032 ^ clkbuf_9_43_0_clk/X (sky130_fd_sc_hd__buf_1)
     1    0.006    0.045    0.183    3.215 ^ clkbuf_10_63_0_clk/X (sky130_fd_sc_hd__buf_6)
     1    0.015    0.070    0.176    3.390 ^ clkbuf_11_63_0_clk/X (sky130_fd_sc_hd__buf_6)
     7    0.123    0.208    0.301    3.691 ^ clkbuf_12_55__f_clk/X (sky130_fd_sc_hd__buf_16)
    18    0.092    0.166    0.390    4.081 ^ clkbuf_leaf_176_clk/X (sky130_fd_sc_hd__clkbuf_16)

The expanded clock path of a free register showed 15 stages between the ``clk`` port and the register. Eight of the branch levels were repeaters with one or two loads on long wires, and three buffers with a single load were delay padding that matched the free branches to the registers behind clock gates. A tree built with the gates ignored (``-no_insertion_delay``) spread the registers over 1.4 ns, so the padding was kept. Denser sink clusters (32 pins over 80 um) removed only 0.65 ns. Allowing 300 um between tree cells removed the repeaters and gave the largest gain, so ``CTS_ARGS`` now carries ``-distance_between_buffers 300``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion delay, slow corner (ns)
     - Skew (ps)
     - Leaf buffers
     - Setup WNS after repair (ns)
     - Hold WNS after repair (ns)
   * - default spacing
     - 3.86 to 3.91
     - 48
     - 1,022
     - 0.689
     - 0.100
   * - 300 um between cells
     - 2.86 to 2.91
     - 56
     - 1,306
     - 0.978
     - 0.101

Both columns of slack come from placement estimates in functional mode after the repair that follows the tree, with a setup margin of 0.05 ns and a hold margin of 0.1 ns. On the routed layout, with parasitics extracted by the PDK's maximum rules, the clock report gives a mean register latency of 3.02 ns for ``clk`` (2.90 to 3.21 ns) and 1.76 ns for ``host_clk``. The SRAM clock pins are not counted in these figures.
