Power of release 1.1 by group
=============================

Release 1.1 draws 91.07 mW on the bench workload (run rec-1.1, ``signoff run --record`` at commit 6c1f6cc on layout route-8f), 29.28 mW or 24.3% below release 1.0.2's 120.35 mW (run pw-1.0.2), against the goal of at most 102.2 mW. ``make power-breakdown`` split both runs by the same rule: a register is gated when its clock pin reaches a clock gate through buffers and inverters alone.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.2 cells
     - Release 1.0.2 (mW)
     - Release 1.1 cells
     - Release 1.1 (mW)
   * - registers clocked every cycle
     - 10,174
     - 38.68
     - 2,880
     - 11.40
   * - registers behind a clock gate
     - 9,892
     - 2.05
     - 17,589
     - 6.46
   * - clock tree of ``clk``
     - 2,990
     - 25.91
     - 3,130
     - 17.26
   * - clock tree of ``host_clk``
     - 158
     - 0.45
     - 193
     - 0.65
   * - clock gates
     - 338
     - 0.78
     - 740
     - 1.99
   * - combinational cells
     - 54,338
     - 12.56
     - 56,479
     - 13.39
   * - SRAMs (Liberty and the fixed charge of 16 mW)
     - 6
     - 39.93
     - 6
     - 39.92
   * - total
     -
     - 120.35
     -
     - 91.07

The registers and their tree give the whole saving: 27.28 mW less in registers clocked every cycle, 8.65 mW less in the ``clk`` tree, which now drives 2,880 registers each cycle in place of 10,174, against 4.41 mW more in gated registers, 1.21 mW more in clock gates and 0.83 mW more in logic (the lanes' read multiplexers and the qualifying gates). The planned gains were 14, 5 and 4 mW for the lane files, the CORDIC and the grouped gates (23 mW, *Specification of cpa_slice*, section Power of release 1.1); the measured saving is 29.28 mW, since the tree gave more than the 2.5 uW a register assumed. By unit, the lanes' ungated registers fell from 2,705 to 1,053 each (10.4 to 4.3 mW), the CORDIC's from 1,933 to 28 (7.77 to 0.15 mW), the rest of the engine's from 1,822 to 334, and the host interface's from 822 to 321.

Route-8a, the first layout of release 1.1 with release 1.0.2's tree settings, drew 88.20 mW (run pw-1.1a). Route-8f's tree, built for its insertion delay (runs cts-6 and cts-7), has 2.46 mW more in the ``clk`` tree. The SRAM figures rest on their typical-only views and the fixed charge, and glitch power is left out, so every figure here is an estimate.

On route-9b (run full-13, with the port buffers and the clock tree ECO) the breakdown gave 91.067 mW, every group within 0.01 mW of rec-1.1's above: 11.397 mW in 2,880 ungated registers, 6.455 mW in 17,589 gated ones, 17.268 mW in the ``clk`` tree, 0.654 mW in the ``host_clk`` tree, 1.986 mW in 740 clock gates, 13.386 mW in combinational cells and 39.920 mW in the SRAMs.
