Lockstep of release 2.0
=======================

Release 2.0 must give the same outputs as release 1.3 at every port in every cycle for the same inputs. The lockstep wrapper runs the design under test beside a frozen copy of an earlier release, inside the held bench, and stops a run at the first edge of ``clk`` or ``host_clk`` at which any output differs. Release 1.3's copy is generated from commit db3402e with its modules prefixed ``r13_``, and the comparison with release 1.0.2 now runs on release 1.2's bench and twelve vector files (commit 278b4bc, equal to those at 00872ae), which are kept as fixtures because the root's bench and vectors are release 1.3's.

Every run below was made on the files of commit 61f21fa with the simulator at 3 threads. The netlist was synthesized in this build from the same RTL and script as ``make synth`` (72,682 cells), with the script's thread count set to 3. Seconds are wall time for the whole set of twelve runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Design against reference
     - Runs
     - Edges compared (```clk```, ```host_clk```)
     - Differences
     - Seconds
   * - ls-1
     - RTL against release 1.3, held runs at 12.5 ns
     - 12 of 12 passed
     - 1,148,202 and 717,617
     - 0
     - 45.1
   * - ls-3
     - synthesized netlist against release 1.3, held runs at 12.5 ns
     - 12 of 12 passed
     - 1,148,186 and 717,601
     - 0
     - 103.9
   * - ls-4
     - RTL against release 1.0.2, release 1.2's bench and runs
     - 12 of 12 passed
     - 793,514 and 495,937
     - 0
     - 32.1

In ls-3 the longest run is ``delay_step`` at 17.2 s and the mean is 8.7 s, about 2.3 times the RTL's. The reference checks take 4 s and ``make lockstep-bad`` 5 s. The RTL lockstep on both sets is in CI through ``make lockstep``, and it adds about 30 s for release 1.2's runs and, once the grade's vectors are in, roughly as much as ls-1 for the grade's runs. The netlist lockstep on both sets would add about 3.5 minutes with its bad case, so it runs only in ``make signoff``.

Netlist timing in the comparison
--------------------------------

The first netlist run used the bench's cell models with a clock-to-output of 1 ns and failed in ``packets``::

   LOCKSTEP difference on tu_frame_mark at 813.000 ns (falling host_clk), run packets: new 0, release 1.3 1

The host edge at 813.000 ns follows the ``clk`` edge at 812.500 ns by 0.5 ns, inside the model's delay, so the netlist's port had not yet changed where the RTL's had. The netlist now runs with a clock-to-output of 1 ps, which still keeps its registers free of races on the clock tree and gates. Edges of the two clocks are at least 25 ps apart at 12.5 and 9.95 ns, unless they coincide.

At 1 ps, ``host_reset`` still failed::

   LOCKSTEP difference on host_rx_ready at 193231.250 ns (falling clk), run host_reset: new 1, release 1.3 0

The bench asserts ``host_rst_n`` at 193231.248 ns, 2 ps before that ``clk`` edge. The RTL's reset synchronizer and port register clear in the same time step, and the netlist's clear one picosecond after another. The wrapper therefore does not compare a netlist at an edge within 10 ps of an edge of ``rst_n`` or ``host_rst_n``, counts such edges, and compares what the reset left at the next edge. In ls-3 this skipped 32 edges over the twelve runs (at least two in every run and six in ``host_reset``).

.. list-table::
   :header-rows: 1

   * - Netlist run
     - Before
     - After
   * - ``packets``, clock-to-output 1 ns, then 1 ps
     - 1 difference at 813.000 ns
     - 0 differences
   * - ``host_reset``, reset edges compared at once, then after 10 ps
     - 1 difference at 193231.250 ns
     - 0 differences, 6 edges skipped

The netlist's ``scan_out`` is not compared, because the layout's chains end there and show a register in function mode where the RTL drives 0. Both sides run with ``scan_en`` and ``test_mode`` at 0.

Bad cases
---------

Each bad case ended as it must:

.. code-block:: text

   LOCKSTEP difference on host_tx_data at 2943.750 ns (falling clk), run host_reset: new 0, release 1.0.2 60000
   LOCKSTEP difference on host_tx_data at 2943.750 ns (falling clk), run host_reset: new 0, release 1.3 60000
   differs: .../reference_bad_1.3/release-1.3/rtl/lane.sv
   .../release-1.3/rtl/lane.sv:464: error: no module, interface, program or primitive is named lane_products
   differs: .../fixtures_bad/release-1.2/workload.hex
   changed cell: u_host_if._04588_
   lockstep netlist_bad: 0 passed, 12 failed, 55.2 s

The netlist bad case first took the netlist's first two-input NAND (``u_cnv_if._330_``), as the layout proof's bad case does. All twelve runs passed with that NAND made a NOR, so the bench's stimulus does not reach that gate, and the equivalence proof remains the check of it. The bad case now takes the first NAND in ``u_host_if``, which changes ``host_tx_data`` in all twelve runs.

Not run
-------

The grade's runs (ls-2, RTL and netlist) did not run, because ``tests/cases/grade-100mhz/`` is not in this tree. Until it is, ``make lockstep`` fails at the check that lists the twelve missing vector files, and so does CI. The rule ran with the held vectors at 12.5 ns in its place (12 of 12 passed, 49.5 s), which tests the rule, not the grade. The held vectors cannot stand in at 9.95 ns: the bench refused four runs and stopped the other eight after 10 errors. The final routed netlist was not run, because no layout was built here; its lockstep and bad case run in ``make signoff``. The whole of ``make ci`` was not timed.
