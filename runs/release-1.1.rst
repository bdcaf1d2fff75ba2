Release 1.1
===========

Release 1.1 is release 1.0.2 with its clocks gated for power, laid out again on the same outline, macro placement, pins, straps and reserved tracks. The workload draws 91.07 mW in place of 120.35 mW, and every output port in every cycle in ``func`` mode equals release 1.0.2's. The clean ``make signoff`` (run full-14) passed every project check and the release run (rel-1.1b) ended ``SIGNOFF PASS``, both at commit aff2a8f on layout route-9b, so the block is **signed off**.

What changed
------------

The RTL freeze was lifted for this release alone. Each lane's 15-place phase ring and 16-place I and Q accumulator rings became files with one entry per carrier, each behind its own clock gate that opens in its carrier's cycle, read one cycle ahead into a register, so the lane keeps its stage count and its 25-cycle latency. The CORDIC's 16 iterations, its gain correction and the shared multiplier gained valid bits, ungated and reset, and each stage's data registers are clocked only at the edge where an operation enters the stage. The lanes' result queues, the loop arithmetic, the engine's memory ports and answers, the parser, the executor, the register map and the converter and timing interfaces' sample registers are gated in groups of 8 bits or more. Every gated value that leaves its module is qualified there by its own stage's valid bit or holds its old value. *Specification of cpa_slice*, section Power of release 1.1, gives the budget, the measures and the cycles in which each gate is open, and the design review gained rows P1 to P7.

A lockstep simulation (``make lockstep``, in CI) runs release 1.0.2's RTL, regenerated from commit a162167 with its modules renamed, beside the new RTL in all twelve bench runs and compares every output port at every edge of both clocks. It found no difference, and it fails on a patch that changes ``host_tx_data`` only while no word is offered, which the bench passes.

The layout flow places each clock gate at the centre of its registers (run cts-5), builds the tree with a clkbuf_16 at the root and 700 um between tree cells (run cts-6), and holds the net between each SRAM pin buffer and its pin from later repairs (run cts-7). After the tree every output port is driven by its buf_4 port buffer at the pin (route-9a), and a clock tree ECO on the routed database resizes the tree cells that bring the latest registers in (route-9b, runs/route-9.rst). The scan chains were stitched again (2,801 or 2,802 ``clk`` flops in chains 0 to 6, 858 ``host_clk`` flops in chain 7), so release 1.0.2's scan patterns no longer apply. The LEF abstract equals release 1.0.2's line for line (``make lef-abstract``, which fails on a pin moved by 5 nm).

The bad case of the routed netlist's proof now judges the verdict and the fan-out of the changed cell, not the suspects that the checker's diagnosis names, which come from timed parallel walks and differ between runs (run eqbad-1). ``make signoff`` exits 0 exactly when every project check passed.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.2 (mW, pw-1.0.2)
     - Release 1.1 (mW, rec-1.1)
   * - registers clocked every cycle
     - 38.68 (10,174 registers)
     - 11.40 (2,880)
   * - registers behind a clock gate
     - 2.05 (9,892)
     - 6.46 (17,589)
   * - clock tree of ``clk``
     - 25.91
     - 17.26
   * - clock tree of ``host_clk``
     - 0.45
     - 0.65
   * - clock gates
     - 0.78 (338)
     - 1.99 (740)
   * - combinational cells
     - 12.56
     - 13.39
   * - SRAMs, estimate
     - 39.93
     - 39.92
   * - total
     - 120.35
     - 91.07

runs/power-1.1.rst gives the breakdown by unit. On route-9b (run full-13) every group lies within 0.01 mW of rec-1.1's, 91.067 mW in all.

Timing, clock and mutants
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.2 (rel-1.0.2)
     - Release 1.1 (full-13 and rel-1.1b, route-9b)
   * - setup, ``func``, ss (ns)
     - +0.299
     - +1.059
   * - hold, ff (ns)
     - +0.084
     - +0.049
   * - ``clk`` insertion, latest register, slow corner (ns)
     - 3.488
     - 3.436
   * - sign-off's ``clk`` latency (ns)
     - 3.41
     - 3.354
   * - static drop, worse rail
     - 2.60%
     - 2.60%
   * - utilization, routed
     - 46.39%
     - 48.06%
   * - mutants caught, main and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - line and branch coverage
     - 99.2%, 97.2%
     - 99.4%, 96.9%

The insertion margin is 64 ps, short of the 100 ps aimed at (weakness W6): the tree builder's settings moved its result by up to 2.9 ns (runs cts-6, cts-7 and cts-8), and the clock tree ECO took the latest register from 3.501 ns on route-9a to 3.436 ns, where no larger cell on the next latest path brings it further in. The first release 1.1 layout, route-8f, had 11 ps (rec-1.1: setup +1.188 ns, hold +0.086 ns). The surviving mutants and their verdicts are in runs/signoff.rst (runs m3 and m4): two are caught by scenario ``count_borrow``, which the sign-off command cannot take as a thirteenth run, and three reach no port.

Sign-off
--------

Run full-14 was ``make -j8 signoff`` as one command from a clean clone of commit aff2a8f beside the locked limits, in 42 minutes: it rebuilt route-9b byte for byte, every project check and bad case passed (the Liberty comparison with no optimistic arc at any corner among them), the sign-off command ended ``SIGNOFF PASS cpa_slice: 30 passed``, and ``make`` exited 0. The release run rel-1.1b was ``signoff run signoff/cpa_slice.toml --release`` at the same commit on the same layout:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2327 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=91.067 period_ns=12.5 setup_slack_ns=1.0589 hold_slack_ns=0.048565 ...
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures were recorded first (run full-13, ``make signoff`` with ``--record`` in the working build), since slack and the cell area moved with route-9b. The earlier runs on route-8f, rec-1.1, full-12 and rel-1.1 at commit 6c1f6cc, also ended ``SIGNOFF PASS``, but full-12's Liberty comparison failed on two ``host_tx`` ports (weakness W9, now closed). runs/signoff.rst records every run.
