Take order and queue depth (runs queue-1 to queue-7)
====================================================

Two faults of the RTL of 509c36a lay in the result take. The arbiter ranked the heads of the lane queues by the ring order of their carrier numbers within half a ring, which holds only while every waiting result was pushed in ring order. After a restart of ``w`` a lower carrier closes again while an older result of a higher carrier still waits, and two carriers 8 apart ranked equal, so a newer result could be taken first. Its nuller step and carrier write then landed 5 edges late, off their slots. The queues held two results each, and a restart just after a frame boundary lets a lane close three results within eight edges, which two entries and a take every five edges cannot hold, so a result was dropped with no flag.

Each result now carries its closing slot counted from ``A`` modulo 256 (a 4-bit ring turn above the carrier), and the arbiter takes the smallest stamp, lane 0 first among equal ones. The queues hold four results, read from a ring buffer, with the depth set by ``QUEUE_DEPTH`` in ``rtl/lane.sv``. The reference model already took the oldest result, and its depth follows.

Run queue-1: the worst occupancy
--------------------------------

``scripts/queue_occupancy.py`` searches an abstract model of closings and takes breadth first. Its state is the edge counted from ``A`` modulo 80 (slot ring and take grid), the frame slot, ``w``, ``D``, whether the engine still clears its memories, the pass gap, and the waiting results in push order with their lanes, their age and whether they are of carrier 15. At every edge the input may restart the frame with a strobe, apply a ``DECIMATION`` write of any D at a frame start, end the clearing and stop or start each lane before each closing. Flywheel frames and late strobes time the frames as on-time strobes or restarts do, so they need no moves of their own, and a reset is the start state. Each D is searched alone, then with writes that change D. A result counts from the edge at which it enters its queue, and a push into a full queue is allowed where a take at the same edge makes room, as in the RTL. ``make queue-occupancy`` (about 100 s) and ``python3 scripts/queue_occupancy.py --lanes 3`` gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``D``
     - Worst occupancy per lane
     - Longest wait (edges)
     - States
   * - 2
     - 16
     - 3, 4
     - 36
     - 606,461
   * - 2
     - 32, 64, 128, 256 (each)
     - 2, 2
     - 24
     - 159,561 to 732,865
   * - 2
     - changed by writes
     - 3, 4
     - 36
     - 3,886,626
   * - 3
     - 16
     - more than 4, without bound
     -
     - 6,485,990 when lane 2 first holds 5
   * - 3
     - 32, 64, 128, 256 (each, and changed by writes among them)
     - 2, 2, 3
     - 34
     - 3,208,893 with writes

Lane 1 of two reaches four results where two restarts follow closely on the closing of carrier 15:

.. code-block:: text

   A + 254 (w 14, D 16, frame slot 15): carrier 14 closes in lanes 0,1
   A + 255 (w 15, D 16, frame slot 0): carrier 15 closes in lanes 0,1; strobe restart
   A + 256 (w 0, D 16, frame slot 0): carrier 0 closes in lanes 1; strobe restart
   A + 272 (w 0, D 16, frame slot 15): carrier 0 closes in lanes 1
   A + 273 (w 1, D 16, frame slot 0): carrier 1 closes in lanes 1

With three lanes at D = 16 no depth suffices. Restarts at slot 14 of a frame of ``w = 1`` and at slot 0 of the next frame, two in every 32 edges, close carriers 0, 1 and 0 in each 32 edges of every lane, 9 results against 6.4 takes. The search's path to five results contains such a stretch, and the script repeats it:

.. code-block:: text

   FAIL lanes 3, D 16: lane 2 holds 5 results at A + 98 against a depth of 4, 6485990 states
     the stretch from A + 1 to A + 97 can repeat; run 480 edges at a time, it leaves 12, 21, 30, 39, 48, 57 results waiting in all lanes, so no depth holds them:

``make queue-occupancy-bad`` runs the search at the old depth of 2, which must exit 1 with ``FAIL lanes 2, D 16: lane 1 holds 3 results at A + 114 against a depth of 2``. It did. ``make queue-occupancy-lanes3`` fails and stays as a listed miss.

Run queue-2: the bench cases and the three-lane probe
-----------------------------------------------------

``make take-order-case queue-drop-case flagged-theta-case`` took about 10 s at ``BENCH_THREADS=3``:

.. code-block:: text

   take_order mended:  BENCH PASS
   take_order undone: ERROR at 294562.0 ns (clk edge 23565): DAC word carrier 0154 nuller 04b2, expected carrier 0154 nuller 04ac BENCH FAIL: 1 errors
   queue_drop mended:  BENCH PASS
   queue_drop undone: ERROR at 266642.5 ns (clk edge 21331): telemetry pass 2 word 36 is 00000000, expected 368e2383 (mask ffffffff) BENCH FAIL: 2 errors
   flagged_theta mended model:  BENCH PASS
   flagged_theta undone model: ERROR at 309262.5 ns (clk edge 24741): telemetry pass 15 word 5 is 00050f01, expected 00040f01 (mask ffffffff) BENCH FAIL: 1 errors

The RTL of 509c36a ends ``take_order`` and ``queue_drop`` with the same first errors. ``queue_drop`` also fails with three entries per queue, and passes with four. ``flagged_theta`` passes on both RTLs with the model's vectors, since the RTL already read theta after ``T + 2``.

``make queue-lanes3-probe`` (about 1 minute at ``BENCH_THREADS=2``) ran three lanes at D = 16 with 4,000 strobes, about 12% of them early, late or missing:

.. list-table::
   :header-rows: 1

   * - Start
     - Strobe faults
     - Mended: takes, out of order, dropped, longest wait
     - 509c36a: takes, out of order, dropped, longest wait
   * - 1
     - 480
     - 11,564, 0, 0, 44
     - 11,448, 561, 116, 76
   * - 2
     - 476
     - 11,552, 0, 0, 43
     - 11,438, 615, 114, 61
   * - 3
     - 471
     - 11,516, 0, 0, 43
     - 11,423, 499, 93, 62

Runs queue-3 to queue-5: the held runs, the lockstep and synthesis
-------------------------------------------------------------------

``signoff run signoff/cpa_slice.toml --only lock,design,bench -j 3 --out build/signoff-queue`` (queue-3) passed lock, design and bench (16 of 16 items, 27 s), and the same at the 100 MHz grade (``build/signoff-queue-100mhz``) passed in 28 s. The groups that CI runs at 80 MHz, ``--only lock,design,bench,mutants,coverage -j 3 --out build/signoff-queue-ci``, passed in 9 min 41 s, with one new survivor among the mutants:

.. code-block:: text

   note: survivor 2 (all): rtl/engine_arbiter.sv:36: bit 7 of 'stamp[lane] - stamp[other]' stuck at 0 in '!later[7]', in the logic of u_engine.u_arbiter.first

The held runs never present two heads of different stamps at a take, so they do not reach the order of the arbiter. Applied by hand, the mutant fails ``take_order`` and ``queue_drop`` at clk edge 20601 (a nuller DAC word of 0000 where ffeb is due), but those scenarios are not among the held runs.

``make lockstep`` (queue-4) found no difference at any port against release 1.0.2 on release 1.2's runs and against release 1.3 on the held and the grade's runs (12 of 12 in each). Synthesis (queue-5, ``make synth``) against the grade's constraints:

.. list-table::
   :header-rows: 1

   * -
     - 509c36a
     - Mended
   * - cells
     - 72,682
     - 73,415
   * - registers
     - 20,469
     - 20,995
   * - area (um2)
     - 2,326,210
     - 2,343,419
   * - layout estimate at 10 ns
     - missed by 0.11 ns
     - missed by 0.12 ns
   * - its latest path
     - ``u_cnv_if`` to ``cnv_carrier_data[4]``
     - ``u_cnv_if`` to ``cnv_carrier_data[12]``

Synthesis's own worst path went from -3.05 ns to -4.54 ns, on the accumulator file's write path in lane 0 (``term_flags`` to ``u_sum_file``), whose high-fanout nets are left unbuffered for layout. No path through the queues or the arbiter is among its 2,000 worst endpoints.

Not checked
-----------

No layout was built from the mended RTL, so neither grade is signed off on it and no slack of the new paths was measured after placement. The full sign-off command, mutants, coverage, gate-level simulation and the equivalence proof were not run. The three-lane bound rests on the search and on the probe, which reaches lane 2 through forced run bits. The search treats lane starts and stops as free at every closing, which is looser than the host link allows.

Runs queue-6 and queue-7: three lanes with pairs
------------------------------------------------

With three lanes the engine takes a second result at a take edge where the first is flagged and not of carrier 15. The second is the oldest head of another lane that is flagged and not of carrier 15, and it ends no pass and causes no skip. ``scripts/queue_occupancy.py`` models this for three lanes and keeps the single take for two. A result that closes before ``w`` has reached D since its last restart is partial in every lane. A later result may be clean or flagged in each lane, because flywheel frames, ``FREQ`` writes, phase clears and lane starts can flag it, and the search follows both values at the first take that depends on the flag.

``make queue-occupancy`` (queue-6, commit eb04e34, four processes) searched both lane counts at every D and with writes that change D in 3 min 42 s, with at most 4.8 GB in one process:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``D``
     - Worst occupancy per lane
     - Longest wait (edges)
     - States
   * - 2
     - 16
     - 3, 4
     - 36
     - 606,461
   * - 2
     - 32, 64, 128, 256 (each)
     - 2, 2
     - 24
     - 154,376 to 411,745
   * - 2
     - changed by writes
     - 3, 4
     - 36
     - 1,543,777
   * - 3
     - 16
     - 4, 4, 4
     - 43
     - 19,490,424
   * - 3
     - 32, 64, 128, 256 (each)
     - 2, 2, 2
     - 29
     - 550,180 to 1,051,150
   * - 3
     - changed by writes
     - 4, 4, 4
     - 43
     - 22,962,961

Two lanes give the figures and the paths of run queue-1. Three lanes hold within the depth of 4 set in ``rtl/lane.sv`` at every D. At a depth of 3 the search fails at D = 16 (``FAIL lanes 3, D 16: lane 2 holds 4 results at A + 274 against a depth of 3``), so 4 is the least depth that holds. Lane 2 reaches four results where carrier 15 closes in every lane at the first of two restarts in a row. Results of carrier 15 never pair, so lane 2's partial results wait behind the carrier 15 results of all three lanes:

.. code-block:: text

   A + 254 (w 14, D 16, frame slot 15): carrier 14 closes in lanes 0, partial
   A + 255 (w 15, D 16, frame slot 0): carrier 15 closes in lanes 0,1,2; strobe restart
   A + 256 (w 0, D 16, frame slot 0): carrier 0 closes in lanes 2, partial; strobe restart
   A + 260 (w 0, D 16, frame slot 3): takes lane 0 flagged, no flagged head to pair
   A + 272 (w 0, D 16, frame slot 15): carrier 0 closes in lanes 2, partial
   A + 273 (w 1, D 16, frame slot 0): carrier 1 closes in lanes 2, partial

``make queue-occupancy-bad`` (queue-7) took 37 s. The search at the old depth of 2 exited 1 with ``FAIL lanes 2, D 16: lane 1 holds 3 results at A + 114 against a depth of 2``, as in queue-1, and three lanes with ``--no-pairs`` at D = 16 exited 1 with ``FAIL lanes 3 without pairs, D 16: lane 2 holds 5 results at A + 98 against a depth of 4``, followed by queue-1's repeating stretch. The listed miss ``make queue-occupancy-lanes3`` is removed.

A first version of the search, which chose every flag at the closing and kept every queue and every value of D apart in the state, took too long for three lanes. Four changes shortened it without dropping any input. A flag that is not known is left open until a take depends on it. Each queue is numbered once, with its takes and pushes computed once. The clearing ends by edge 515 of the breadth-first order, since no input reaches a state earlier than that order does. A state holds every value of D that closes the same carriers in its frames, and a restart leads to the state that holds every value, since a write may come with it. The three-lane searches compare as follows, with four searches at a time in the last column:

.. list-table::
   :header-rows: 1

   * - Search
     - D = 16
     - D changed by writes
     - All three-lane searches
   * - flags chosen at the closing
     - not finished after 34 min
     -
     -
   * - flags left open until a take
     - 23,079,140 states, 21 min 18 s, 11.2 GB
     -
     -
   * - queues numbered once
     - 23,079,140 states, 4 min 51 s, 4.8 GB
     - 106,887,821 states, 18.1 GB
     - 27 min 39 s
   * - values of D held together
     - 23,079,140 states
     - 28,347,462 states
     - 5 min 8 s
   * - clearing bounded by edge 515
     - 19,490,424 states
     - 22,962,961 states
     - 3 min 42 s, with two lanes

Each change left the worst occupancy, the longest wait and the path unchanged wherever both versions finished.

The abstraction leaves out what flags a result after ``w`` has reached D, so each lane's flag there is free, and the figures are bounds that the slice may not reach. Lane starts and stops are free at every closing, and the clearing may end at any edge before ``A + 515``, both looser than the slice. The search follows the pair rule as stated here. No bench case checks that the RTL takes pairs by this rule, and the three-lane probe of queue-2 was not run again.
