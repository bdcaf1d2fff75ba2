The 100 MHz grade's vectors
===========================

The grade runs ``clk`` at 9.95 ns and ``host_clk`` at 20 ns. At 9.95 ns each host edge comes 0.1 ns later in the clk period than the one before. The model now takes both periods as options of the vectors writer, and the grade's twelve runs are generated into ``tests/cases/grade-100mhz/``. The nine runs without drawn resets share the release's scenarios. The three reset runs (``core_reset``, ``host_reset`` and ``reset_overlap``) take scenarios that their generators draw again, from the same seeds, clear of the grade's clock edges. The release's drawn times would fall within 1 ns of a clk edge at 9.95 ns, and the model refuses such a change. Two of the 48 directed flush cases have no placement clear of the edges at these periods. Their second reset is moved by the least multiple of 50 ps that gives one.

The release's twelve vector files come out of the changed model byte-equal to the locked ones (``make check-vectors``: 12 passed, 0 failed). The grade's scenarios and vectors are what the generators give (``make check-vectors-100mhz``: 12 passed, 0 failed), and the model's self-test passes (40 passed, 0 failed). The self-test checks that the workload's last request falls in frame 1,261 at both periods, at host edge 12,651 at 12.5 ns and at host edge 10,070 at 9.95 ns.

Run gv-1: the bench at 9.95 ns
------------------------------

Run gv-1 was ``signoff run signoff/cpa_slice_100mhz.toml --only lock,design,bench -j 3 --out build/signoff-grade-bench`` on the folded RTL, with the twelve runs then repeated directly in the simulator at ``+period_ns=9.95``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   FAIL  bench        13 of 16 items passed, 40 s
   figures: bench_dac_latency_cycles=25 bench_carrier_samples_per_cycle=2

.. list-table::
   :header-rows: 1

   * - Run
     - Clk edges
     - Verdict
     - Time in the simulator (s)
   * - ``core_reset``
     - 81,833
     - BENCH FAIL: 1 errors
     - 3.7
   * - ``d16_all``
     - 30,517
     - BENCH PASS
     - 2.1
   * - ``delay_step``
     - 143,664
     - BENCH PASS
     - 5.6
   * - ``host_reset``
     - 72,681
     - BENCH FAIL: 4 errors
     - 4.1
   * - ``loop_writes``
     - 29,488
     - BENCH PASS
     - 2.1
   * - ``packets``
     - 4,976
     - BENCH PASS
     - 0.5
   * - ``phase_decim``
     - 33,136
     - BENCH PASS
     - 1.4
   * - ``reset_overlap``
     - 93,888
     - BENCH FAIL: stopped after 10 errors
     - 3.3
   * - ``stream_stress``
     - 33,104
     - BENCH PASS
     - 2.2
   * - ``strobes``
     - 29,742
     - BENCH PASS
     - 2.0
   * - ``table_freq``
     - 32,048
     - BENCH PASS
     - 2.1
   * - ``workload``
     - 37,168
     - BENCH PASS
     - 1.7

The sign-off command took 48 s for the runs in all, against its 40 s.

Most of the failures are returns of ``host_rx_ready`` one host edge after the model's edge:

.. code-block:: text

   ERROR at 158802.5 ns (clk edge 15960): host_rx_ready returned at 158783.000 ns, the model's edge is 158763.000 ns (1 host edge   late): case=G ta=158577.873 th=158598.119
   ERROR at 158722.5 ns (clk edge 15952): host_rx_ready returned at 158703.000 ns, the model's edge is 158683.000 ns (1 host edge   late): case=B ta=158506.073 th=158519.370
   ERROR at 118922.5 ns (clk edge 11952): host_rx_ready returned at 118903.000 ns, the model's edge is 118883.000 ns (1 host edge   late): case=C ta=118738.516 tc=118768.816 th=118755.731

The bench's own closed-form edge (*Interface of cpa_slice*, section Resets) gives no error on these returns. Worked by hand for the three host resets of ``host_reset``, it gives 158,703, 194,603 and 210,443 ns, the RTL's returns exactly. The model is one edge early. On the path of the first case, the host edge at 158,583 ns falls exactly on clk edge 15,938. At 9.95 and 20 ns a host edge coincides with a clk edge once every 199 host cycles, and at 12.5 and 20 ns never. The model steps the clk edge first and lets the host side's synchronizer see the new core state at the same instant. In the RTL both sides sample the old values. This is a fault of the model. It must sample both sides before either edge commits. That change cannot move the release's vectors, since no edges tie at 12.5 ns.

``host_reset`` also fails once because a frame-based host reset, driven 1 ns after its host edge, lands exactly on clk edge 720. The bench then has no nominal edge:

.. code-block:: text

   ERROR at 7922.5 ns (clk edge 796): a reset changed on a clock edge, so the return has no nominal edge: case=B ta=7164.000 th=7804.000

This is a fault of the grade's vectors. The model does not yet keep frame-based resets off the other clock's edges. ``reset_overlap`` also has response words out of step from 425,962 ns on (``response word 774 is a5801001, expected 00010000``). The cause was not found. It comes after the last of the late returns, and may be the same tie. No RTL or bench file was changed.

Run seq-4: the flush sweep at 9.95 and 20 ns
--------------------------------------------

Run seq-4 was ``python3 tests/cases/reset_flush_sweep.py --core-period 9.95 --host-period 20 --second-side core --first 10000 60000 200000 --second 6000 30000 --spacing 5000 300000 5000 --phases 0 --host-cycles 199 --processes 3``. The first fall is stepped one host cycle at a time through 199 host cycles, which is one common period of the two clocks (3.98 us). Each step moves the clk phase at the host edge by 0.1 ns, which gives every one of the 199 phases that the two periods allow (steps of 50 ps). Only a core reset as the second reset was swept, since the flush term is its own. Host resets in a flush were not swept at this ratio.

The sweep took 11 min 54 s and stepped 143,280 sequences, of which 75,920 kept every change clear of the edges and were judged:

.. list-table::
   :header-rows: 1

   * - Order
     - Judged
     - Second reset inside the sequence
     - Latest return past the rows (ns)
     - Returns past the rows
     - Least slack to the deadline (ns)
   * - core, then core
     - 37,960
     - 19,874
     - 97.50
     - 588
     - -57.50
   * - host, then core
     - 37,960
     - 17,378
     - 97.50
     - 505
     - -57.50

.. code-block:: text

   +97.50 ns past, slack  -57.50 ns: first 10 ns, second 30 ns, spacing 140 ns, phase 1140 ns (core_reset_at 3145750 10000; core_reset_at 3295750 30000)
   +97.50 ns past, slack  -57.50 ns: first 60 ns, second 30 ns, spacing 70 ns, phase 1160 ns (host_reset_at 3165750 60000; core_reset_at 3295750 30000)

A second reset that came after the return had at least 91.50 ns of slack to its own deadline. The bound of one extra handshake round does not hold in the model at this ratio. Seq-1 found at most 23.75 ns past the rows at 80 and 50 MHz, and here the worst return comes 97.50 ns past them and 57.50 ns after the deadline with the flush term. The worst case comes again 100 host cycles later, 50 ps away in phase and with no tie of edges in its window. The model's tie fault of run gv-1 therefore does not explain it alone. The case was not run on the RTL, so it is not known whether the design or only the model breaks the bound.

Run gv-2: the bench at 9.95 ns with the tie fixed
-------------------------------------------------

Where a host edge ties a clk edge, the model now runs the host edge on the core side's outputs from before the clk edge (its reset synchronizer, handshake state and the two FIFO pointers that cross), so both sides sample the old values as the RTL does. The release's vectors are unchanged (``make check-vectors``: 12 passed) and the model's self-test passes with a tie of host edge 169 and clk edge 340 (41 passed). The grade's scenario generation writes a head reset that would change within 3 ns before or 1.5 ns after an edge of the other clock as a timed reset in the same periods of its own clock. Four host resets of ``host_reset`` and two core resets of ``core_reset`` moved. The nine shared runs came out unchanged, and ``make check-vectors-100mhz`` passes.

Run gv-2 was ``signoff run signoff/cpa_slice_100mhz.toml --only lock,design,bench -j 3 --out build/signoff-grade-bench-2``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 35 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - gv-1 (s)
     - gv-2 (s)
   * - ``core_reset``
     - BENCH PASS
     - 3.7
     - 7.3
   * - ``d16_all``
     - BENCH PASS
     - 2.1
     - 1.8
   * - ``delay_step``
     - BENCH PASS
     - 5.6
     - 7.6
   * - ``host_reset``
     - BENCH PASS
     - 4.1
     - 5.5
   * - ``loop_writes``
     - BENCH PASS
     - 2.1
     - 1.8
   * - ``packets``
     - BENCH PASS
     - 0.5
     - 0.3
   * - ``phase_decim``
     - BENCH PASS
     - 1.4
     - 2.4
   * - ``reset_overlap``
     - BENCH PASS
     - 3.3
     - 7.8
   * - ``stream_stress``
     - BENCH PASS
     - 2.2
     - 2.2
   * - ``strobes``
     - BENCH PASS
     - 2.0
     - 1.8
   * - ``table_freq``
     - BENCH PASS
     - 2.1
     - 1.6
   * - ``workload``
     - BENCH PASS
     - 1.7
     - 2.0

The gv-1 times are of failing runs that stopped early. The response words of ``reset_overlap`` now match, so their fault of gv-1 was the same tie. The runs took 42 s in all, still over the command's 40 s. The long ones are ``reset_overlap``, ``delay_step`` and ``core_reset``.

Run seq-5: the flush sweep with the tie fixed
----------------------------------------------

Seq-5 repeated the command of seq-4 with ``--latest 12`` on the corrected model. It took 12 min 50 s and judged 75,920 of 143,280 sequences.

.. list-table::
   :header-rows: 1

   * - Order
     - Second reset inside the sequence
     - Latest return past the rows (ns)
     - Returns past the rows
     - Least slack to the deadline (ns)
   * - core, then core
     - 19,882
     - 97.50
     - 600
     - -57.50
   * - host, then core
     - 17,386
     - 97.50
     - 512
     - -57.50

.. code-block:: text

   +97.50 ns past, slack -57.50 ns: first 10 ns, second 30 ns, spacing 140 ns, phase 3140 ns (core_reset_at 5145750 10000; core_reset_at 5295750 30000)
   +97.50 ns past, slack -57.50 ns: first 60 ns, second 30 ns, spacing 70 ns, phase 3160 ns (host_reset_at 5165750 60000; core_reset_at 5295750 30000)
   +97.00 ns past, slack -57.00 ns: first 200 ns, second 30 ns, spacing 30 ns, phase 3060 ns (host_reset_at 5066250 200000; core_reset_at 5296250 30000)
   +77.50 ns past, slack -37.50 ns: first 10 ns, second 6 ns, spacing 160 ns, phase 3140 ns (core_reset_at 5145750 10000; core_reset_at 5315750 9250)

Seq-4's worst case (phase 1140 ns) now returns 37.50 ns past the rows, 2.50 ns inside the deadline. The worst figures are unchanged in size but lie 100 host cycles later in phase.

The worst sequences on the RTL
------------------------------

Each case was written as a scenario under ``tests/cases/release-2.0/`` (``grade_flush_1`` to ``grade_flush_6``), its vectors written by the model at 9.95 and 20 ns into ``build/grade-flush/``, and run in the held bench with ``+period_ns=9.95``:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Resets
     - RTL return (ns)
     - Model's edge (ns)
     - Deadline (ns)
     - Slack (ns)
   * - ``grade_flush_1``
     - core 5,145.75 for 10 ns, core 5,295.75 for 30 ns
     - 5,703
     - 5,703
     - 5,645.5
     - -57.5
   * - ``grade_flush_2``
     - core 5,145.75 for 60 ns, core 5,295.75 for 30 ns
     - 5,703
     - 5,703
     - 5,645.5
     - -57.5
   * - ``grade_flush_3``
     - host 5,165.75 for 60 ns, core 5,295.75 for 30 ns
     - 5,703
     - 5,703
     - 5,645.5
     - -57.5
   * - ``grade_flush_4``
     - host 5,066.25 for 200 ns, core 5,296.25 for 30 ns
     - 5,703
     - 5,703
     - 5,646.0
     - -57.0
   * - ``grade_flush_5``
     - core 5,145.75 for 10 ns, core 5,315.75 for 9.25 ns
     - 5,703
     - 5,703
     - 5,665.5
     - -37.5
   * - ``grade_flush_6``
     - core 3,145.75 for 10 ns, core 3,295.75 for 30 ns
     - 3,643
     - 3,643
     - 3,645.5
     - 2.5

.. code-block:: text

   ERROR at 5722.5 ns (clk edge 575): host_rx_ready returned after the deadline: case=G ta=5295.750 tc=5325.750 deadline=5645.500 back=5703.000 (host edge 285), 57.500 ns late

The RTL returns at the model's edge in every case, so the model is right and the design breaks the deadline of *Interface of cpa_slice*, section Resets, at the grade's ratio. The worst return is 97.5 ns past the core reset's own rows and 57.5 ns past the flush term (assertion + 5 T + 15 H). Counting one handshake round as the 2 H (40 ns) by which the flush term exceeds the core reset's own assertion row, that is about 2.4 rounds past the rows and 1.4 rounds past the flush term. Both core resets fall in one open sequence, which the bench marks as case G, and the printed deadline of 5,645.5 ns is the flush term over both (a sequence of the second core reset alone would have had 5,605.5 ns). The ``ta`` field shows only the last core assertion, since the bench keeps the latest. For case G the bench compares the return with the model's edge only, and computes no closed-form edge, so the closed form was not checked in these runs.

Run flush-1: the six sequences under make
-----------------------------------------

Run flush-1 was ``make grade-flush``, which writes the six scenarios' vectors with the model at 9.95 and 20 ns into ``build/grade-flush/``, runs each in the held bench on the RTL at ``+period_ns=9.95``, keeps its log and judges the logs. The bench's verdicts must equal the committed table ``tests/cases/release-2.0/grade_flush_verdicts.csv`` (five misses of its 15 H flush term with their lateness, and one pass), every return must lie on the model's edge (the ``nominal`` field of each ``RESET_RETURN`` line), and every core reset asserted in a flush must be back by the grade's term of *Interface of cpa_slice*, section Resets, assertion + 5 T + 18 H with T = 9.95 ns. The run took 4.5 s and passed:

.. code-block:: text

   grade_flush_1: listed miss of the bench, back at 5703.000 ns, 57.500 ns after its deadline 5645.500 ns
   grade_flush_1: core reset at 5295.750 ns in a flush, back at 5703.000 ns (model's edge 5703.000 ns), term 5705.500 ns, slack +2.500 ns
   grade_flush_2: listed miss of the bench, back at 5703.000 ns, 57.500 ns after its deadline 5645.500 ns
   grade_flush_2: core reset at 5295.750 ns in a flush, back at 5703.000 ns (model's edge 5703.000 ns), term 5705.500 ns, slack +2.500 ns
   grade_flush_3: listed miss of the bench, back at 5703.000 ns, 57.500 ns after its deadline 5645.500 ns
   grade_flush_3: core reset at 5295.750 ns in a flush, back at 5703.000 ns (model's edge 5703.000 ns), term 5705.500 ns, slack +2.500 ns
   grade_flush_4: listed miss of the bench, back at 5703.000 ns, 57.000 ns after its deadline 5646.000 ns
   grade_flush_4: core reset at 5296.250 ns in a flush, back at 5703.000 ns (model's edge 5703.000 ns), term 5706.000 ns, slack +3.000 ns
   grade_flush_5: listed miss of the bench, back at 5703.000 ns, 37.500 ns after its deadline 5665.500 ns
   grade_flush_5: core reset at 5315.750 ns in a flush, back at 5703.000 ns (model's edge 5703.000 ns), term 5725.500 ns, slack +22.500 ns
   grade_flush_6: core reset at 3295.750 ns in a flush, back at 3643.000 ns (model's edge 3643.000 ns), term 3705.500 ns, slack +62.500 ns
   12 of 12 returns at the model's edge
   6 returns judged against assertion + 5 T + 18 H (409.750 ns): 0 after the term, least slack +2.500 ns

At T = 9.95 ns the worst case comes 2.5 ns inside the grade's term, against the 2.75 ns that the interface gives at T = 10 ns. ``make grade-flush-bad`` ran the same judge with 15 H in place of 18 H, which gave exactly the bench's five misses (57.5, 57.5, 57.5, 57.0 and 37.5 ns), and on a table with two verdicts turned, a log with the model's edge moved one host edge early, a line cut short and a log without its verdict. Each failed with its own message. The grade's term rests on the sweep of seq-5 alone, and host resets in a flush stay unswept.

Open
----

- The held bench's flush term (assertion + 5 T + 15 H) fails on the RTL at 9.95 and 20 ns by up to 57.5 ns (``grade_flush_1`` to ``grade_flush_5``). The interface gives the grade assertion + 5 T + 18 H, which the six sequences meet by at least 2.5 ns (run flush-1), but that term rests on the sweep alone and is not derived. The design was not changed.
- The grade's bench runs take 42 s in all, over the sign-off command's 40 s.
- The ``grade_flush`` scenarios are not among the sign-off command's bench runs. They run under ``make grade-flush``, which CI runs through its bad case ``make grade-flush-bad``.
- The sweep covered a second core reset only, with two holds of the second reset and 5 ns spacing steps. Host resets in a flush were not swept at this ratio.
