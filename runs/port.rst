Host writes at the engine's memory port
=======================================

A write of ``CARRIER`` or of the set phase waits in the engine's ``pending`` register until the slot 0 cycle one grid period after its ``R``. On release 2.0's RTL the executor could issue the next access before then, at a frame start brought close by a strobe restart or a late strobe. A memory request arriving in slots 1 to 4 overwrote the waiting write, and one arriving in slot 0 was issued directly while the waiting write was dropped. The write was lost although its response counted one word written. The engine now raises ``reg_busy`` while a write waits, and the executor issues no access until the write has gone to the memory. The model holds its executor up to ``R + 4`` of the write in the same way.

Every run below used the simulator at 3 threads.

Runs
----

Run port-1 is ``make port-write-case`` at commit a73281a, on the scenario ``port_write`` of twenty writes each followed by an access at a frame start from ``R - 1`` to ``R + 4``:

.. code-block:: text

   port_write fixed: BENCH PASS, 0 reads of a lost word
   port_write release-2.0: BENCH FAIL: 32 errors, 32 reads of a lost word
   ERROR at 8022.5 ns (clk edge 641): response word 4 is 00000000, expected f52a9500 (mask ffffffff)

Release 2.0's RTL lost all twenty first writes, and each of the twelve reads of the written word right after its write returned 0. The second write of the three write pairs was kept.

Run port-2 is ``make port-access-sweep`` and ``make port-access-sweep-bad`` at commit b1c9645: 810 episodes in 64,262 ``clk`` edges, with every issue edge of the RTL equal to the model's. The least gap ``k`` from the access's frame start ``s`` to a frame start that carries the next word is:

.. list-table::
   :header-rows: 1

   * - Access at ``s``
     - Next word, release 2.0
     - Next word, mended
     - Next request, release 2.0
     - Next request, mended
   * - global register, read or write
     - 2
     - 2
     - 4
     - 4
   * - lane register, ``ALPHA``, ``TAU``, ``TELEMETRY_DROPS``, a write of ``FIT_A`` or ``FIT_B``, a table word of a running lane
     - 3
     - 3
     - 4
     - 4
   * - table word of a stopped lane, read or write
     - 6
     - 6
     - 6
     - 6
   * - read of the loop state
     - ``R - s + 5``
     - ``R - s + 5``
     - ``R - s + 5``
     - ``R - s + 5``
   * - write of ``CARRIER``
     - 3
     - ``R - s + 5``
     - 4
     - ``R - s + 5``

The next request was swept as a one-word write and as a read, with equal results. On release 2.0's RTL the judge fails at the first memory write followed at 3 edges:

.. code-block:: text

   FAIL the RTL issues at edges [44869, 44935, 45001, 45920, 45986] that the model does not, and not at [44885, 44951, 45017, 45936, 46002]

Run port-3 is the sign-off command's ``lock``, ``design`` and ``bench`` groups on the mended RTL at commit 9fdfe34, with ``--out build/signoff-port`` and ``build/signoff-port-100mhz``. Both configurations passed all three groups, 16 of 16 bench items each. The twelve runs took 43 s at 80 MHz and 49 s at the grade, where the sign-off command notes that runs over 40 s slow gatesim and mutants.

Run port-4 is ``make lockstep`` on the RTL of commit 9fdfe34. The held runs and the grade's runs against release 1.3 and release 1.2's runs against release 1.0.2 passed 36 of 36 with 0 differences over 3,186,206 ``clk`` edges, so the mend changes no port in any of them.

Run port-5 is ``port_write`` by hand at the grade's periods (vectors with ``--core-period 9.95 --host-period 20``, the held bench at ``+period_ns=9.95``) on the two RTL copies of port-1. It gave the same verdicts, BENCH PASS against 32 reads of a lost word.

Run port-6 is synthesis of the mended RTL and of release 2.0's with ``tools/synth.tcl`` at 3 threads, against the grade's 10 ns constraints. The hold adds 19 cells, and no path from ``pending`` is among the 2,000 worst endpoints of either report:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Layout estimate
     - Worst endpoint of the host memory port (``u_engine/return_mask[0]``)
   * - release 2.0
     - 72,682
     - missed by 0.11 ns
     - -2.195 ns, from ``u_response.queue_read_pointer[0]``
   * - mended
     - 72,701
     - missed by 0.10 ns
     - -1.653 ns, from ``u_parser.item_valid``

Not checked
-----------

The mend was not proved equivalent or laid out, so route-13 is not its layout and neither configuration is signed off on it. The synthesis figures are estimates before placement, where the port's paths met timing on route-13. Mutants and coverage were not run. Among the memory accesses the sweep read only the loop state and wrote only ``CARRIER``. The reads of ``CARRIER``, ``CARRIER_CONTROL``, ``THETA``, ``FIT_A``, ``FIT_B`` and the history take the same return path, and ``port_write`` covers them and the writes of ``CARRIER_CONTROL`` at ``R - 1`` to ``R + 4``, but not their gaps.
