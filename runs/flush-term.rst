The flush term at every phase
=============================

A core reset asserted while the link flushes after an earlier reset took the flush term assertion + 5 T + 15 H, which allowed one extra round of the handshake. At the 100 MHz grade seq-5 had already found returns up to 57.5 ns after it. At 80 MHz a 60 ns core reset followed, 100 ns after its release, by an 11.5 ns one asserted 3.6 ns before a ``clk`` edge returns 39.1 ns after it in the held bench (``flush_80_5`` below). Seq-1 had stepped the spacing in 1 ns steps at three phases and the second reset at six lengths, and no step put the changes into the gaps where this happens.

Cause
-----

The model acts on the order of the reset changes and the clock edges alone, so a sweep needs one sequence for each way of placing the changes into the gaps between edges, not a grid of times. ``reset_flush_sweep.py --orderings`` does that. At 12.5 and 20 ns the edges repeat every 100 ns, with 13 gaps in that period, and every offset of the two clocks without a tie gives the same order. Each change lies 1.001 ns after the edge that opens its gap (the model refuses a change within 1 ns of an edge), or 5 ns after the change before it, and each return is judged both at the placed times and at the edges that open the gaps.

In the worst sequence found, both sides run on each other's stale ``wait`` or ``run`` three times over, each stopping again on the other's ``stop`` or ``clear``, before both run. The state of each side after each ``clk`` edge at which either changed steps as follows for a 7 ns core reset at 1,044.001 ns and a 25 ns core reset at 1,201.001 ns:

.. code-block:: text

   clk 97 1212.5 ns: core clear host wait
   clk 100 1250.0 ns: core clear host run
   clk 101 1262.5 ns: core wait host run
   clk 102 1275.0 ns: core run host stop
   clk 103 1287.5 ns: core run host clear
   clk 104 1300.0 ns: core stop host clear
   clk 105 1312.5 ns: core clear host wait
   clk 106 1325.0 ns: core wait host run
   clk 108 1350.0 ns: core run host stop
   clk 110 1375.0 ns: core stop host clear
   clk 111 1387.5 ns: core clear host wait
   clk 112 1400.0 ns: core wait host wait
   clk 113 1412.5 ns: core wait host run
   clk 114 1425.0 ns: core run host stop
   clk 116 1450.0 ns: core stop host stop
   clk 117 1462.5 ns: core clear host stop
   clk 121 1512.5 ns: core clear host clear
   clk 122 1525.0 ns: core clear host wait
   clk 123 1537.5 ns: core wait host wait
   clk 125 1562.5 ns: core run host wait
   clk 129 1612.5 ns: core run host run

``host_rx_ready`` returns at host edge 81 (1,623 ns), 359.499 ns after assertion + 5 T.

Sweeps
------

Sweep seq-7 was ``python3 tests/cases/reset_flush_sweep.py --orderings --second-side core --first-max 300000 --second-max 220000 --processes 1`` (39 min 9 s), and sweep seq-8 the same with ``--second-side host --processes 2`` (21 min 0 s). Each second reset lies in every gap from the first release up to the return of the first reset alone.

.. code-block:: text

   clk 12.5 ns, host_clk 20 ns; 13 first falls in a pattern of 100 ns, 740 first resets
   core then core: 135134 sequences, 135134 with the second reset inside the sequence
     latest return 99.50 ns past the rows, 650 past them; least slack to the deadline -59.50 ns
     placed: latest return assertion + 5 T + 359.499 ns (17.975 H); 86 after assertion + 5 T + 15 H
     at the opening edges: latest return assertion + 5 T + 360.500 ns (18.025 H); 86 after assertion + 5 T + 15 H
   host then core: 111299 sequences, 111299 with the second reset inside the sequence
     latest return 99.50 ns past the rows, 1667 past them; least slack to the deadline -59.50 ns
     placed: latest return assertion + 5 T + 359.499 ns (17.975 H); 189 after assertion + 5 T + 15 H
     at the opening edges: latest return assertion + 5 T + 360.500 ns (18.025 H); 189 after assertion + 5 T + 15 H
   core then host: 135134 sequences, 135134 with the second reset inside the sequence
     latest return -66.00 ns past the rows, 0 past them; least slack to the deadline 66.00 ns
   host then host: 111299 sequences, 111299 with the second reset inside the sequence
     latest return -66.00 ns past the rows, 0 past them; least slack to the deadline 66.00 ns

The worst return at the opening edge, 5 T + 360.5 ns, lies 0.5 ns beyond 18 H. The opening edge of the worst assertion is a ``clk`` edge 3 ns before a host edge, and at other offsets of the clocks that host edge can come up to 5 ns after it with the order of edges unchanged, so the latest return over every phase is 5 T + 362.5 ns (18.125 H). The term is therefore assertion + 5 T + 19 H at both clocks, 17.5 ns beyond that at 80 MHz.

Sweep seq-6 repeated seq-5's command with ``--second-side host --processes 2`` at 9.95 and 20 ns (16 min 51 s). No host reset in a flush came after the terms of its own rows:

.. code-block:: text

   core then host: 37960 cases, 19882 with the second reset inside the sequence
     latest return -62.35 ns past the rows, 0 past them; least slack to the deadline 62.35 ns
   host then host: 37960 cases, 17386 with the second reset inside the sequence
     latest return -100.85 ns past the rows, 0 past them; least slack to the deadline 100.85 ns

At the grade the edges repeat every 3.98 us, in 599 gaps, so the orderings were sampled. Sweep seq-9 placed the first fall in every 50th gap, with both resets up to 60 and 30 ns (2 min 15 s, 19,256 sequences, latest 5 T + 299.0 ns). Sweep seq-10 was ``python3 tests/cases/reset_flush_sweep.py --orderings --core-period 9.95 --host-period 20 --second-side core --first-max 210000 --second-max 30000 --stride 20 --processes 3`` (15 min 35 s):

.. code-block:: text

   clk 9.95 ns, host_clk 20 ns; 30 first falls in a pattern of 3980 ns, 1484 first resets
   core then core: 64415 sequences, 64415 with the second reset inside the sequence
     at the opening edges: latest return assertion + 5 T + 299.800 ns (14.990 H); 0 after assertion + 5 T + 15 H
   host then core: 54913 sequences, 54913 with the second reset inside the sequence
     at the opening edges: latest return assertion + 5 T + 359.850 ns (17.992 H); 6 after assertion + 5 T + 15 H
       +98.85 ns past, slack  -58.85 ns: host_reset_at 1135301 149250; core_reset_at 1314401 29850

Seq-5's worst, a core reset at 5,295.75 ns back at 5,703 ns, is also 5 T + 359.85 ns after the ``clk`` edge 2.35 ns before it. At 9.95 and 20 ns every offset of the clocks lies within 50 ps of one in the pattern.

The worst sequences on the RTL
------------------------------

Four of the worst sequences of seq-7 are the scenarios ``flush_80_1`` to ``flush_80_4`` under ``tests/cases/flush-80mhz/``, with the 80 MHz case above in the bench's clocks as ``flush_80_5`` (a 60 ns core reset at 1,061.399 ns and an 11.5 ns one at 1,221.399 ns, in the same gaps). Run flush-2 was ``make flush-80mhz`` (under 3 s), and run flush-3 was ``make grade-flush`` with the judge's term at 19 H:

.. code-block:: text

   flush_80_1: core reset at 1201.001 ns in a flush, back at 1623.000 ns (model's edge 1623.000 ns), term 1643.501 ns, slack +20.501 ns
   flush_80_5: core reset at 1221.399 ns in a flush, back at 1623.000 ns (model's edge 1623.000 ns), term 1663.899 ns, slack +40.899 ns
   10 of 10 returns at the model's edge
   5 returns judged against assertion + 5 T + 19 H (442.500 ns): 0 after the term, least slack +20.501 ns

   12 of 12 returns at the model's edge
   6 returns judged against assertion + 5 T + 19 H (429.750 ns): 0 after the term, least slack +22.500 ns

The held bench keeps its 15 H term and fails all five 80 MHz runs (59.499 ns late four times, 39.101 ns once), which the table ``flush_80_verdicts.csv`` lists. ``make flush-80mhz-bad`` judges them with 15 H, which gives exactly those five misses, and against a table with two verdicts turned, and fails on both.

.. list-table::
   :header-rows: 1

   * - Flush term
     - 80 MHz, worst of seq-7
     - 80 MHz, worst on the RTL (flush-2)
     - 100 MHz grade, worst on the RTL (flush-3)
   * - assertion + 5 T + 15 H (before)
     - -62.5 ns over every phase
     - -59.499 ns
     - -57.5 ns
   * - assertion + 5 T + 18 H (the grade's before)
     - -2.5 ns over every phase
     - +0.501 ns
     - +2.5 ns
   * - assertion + 5 T + 19 H (now)
     - +17.5 ns over every phase
     - +20.501 ns
     - +22.5 ns

Run rules-1 stepped these eleven scenarios through the model with the two transitions as *Integration notes* wrote them before (a running side stops on the other's ``stop`` only, and a stopped side moves to ``clear`` on any state of the other but ``run``). Every return came earlier than the RTL's, by 6 host edges in the five 80 MHz sequences and by 10 in the six of the grade, so the notes now give the transitions as ``host_link_state`` and the model have them.

The host driver's time-out of 0.5 us, counted from the last change of either reset, covers the latest term at both clocks: 445 ns at 80 MHz (a host reset alone, assertion + 18 T + 11 H) and 430 ns at the grade (the flush term at 10 ns).

Not checked
-----------

- Changes inside the two gaps narrower than 2 ns at the bench's offset (0.5 and 2 ns) are not placed, since the model refuses them.
- Sequences of three or more resets, a first reset longer than 300 ns and a second longer than 220 ns were not swept at 80 MHz.
- At the grade, the orderings sweep placed the first fall in 30 of the 599 gaps, with both resets shorter than at 80 MHz, and host resets in a flush were swept on seq-5's grid only (seq-6).
- The flush term is not derived.
- CI runs ``make grade-flush-bad`` but not ``make flush-80mhz-bad``.
