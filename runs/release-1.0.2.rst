Release 1.0.2
=============

Release 1.0.2 is release 1.0's layout, route-7 on the frozen outline of 2,760.92 by 1,376.32 um, with the return of ``host_rx_ready`` after a reset specified and checked to the edge. The RTL is unchanged. The block is **signed off**: the release run ended ``SIGNOFF PASS``.

What changed
------------

*Interface of cpa_slice*, section Resets, now gives beside the deadlines the nominal host edge at which ``host_rx_ready`` is 1 again, where every synchronizer takes a change at the first edge of its clock after it: the fifth host edge after the latest of a few terms for each case, and the number of host edges by which silicon may be later (2 after a core reset set by its release, 3 where the host side's stop edge sets it, 1 after a host reset set by its release, 4 where the core side's stop edge sets it, 2 after both resets). With both released at one instant, the nominal edge is the fifth host edge after the fifth ``clk`` edge after the release, the seventh, eighth or ninth host edge after it. *Integration notes*, section Resets, derives every chain from the synchronizer stages and the link handshake, and ``scripts/return_edges.py`` evaluates them over all phases between the clocks.

The bench checks every return against its nominal edge at every reset release of every run, beside the deadlines. Run ``reset_overlap`` gained 40 brief overlaps of both resets (the first released 5 to 25 ns after both were asserted, the other within 80 ns, at random phases of both clocks, with a read presented before the return and taken at its first edge) and 24 resets of one side alone, held briefly or long. The reference model takes the nominal return for overlapping resets, so that it can place that read, and starts a core reset's quiet window at the fifth host edge. CI runs the three bad cases of the exact check (``make reset-edge-bad``).

The mutant that holds the host link reset inactive, open through four rounds, now comes back one host edge late in 5 of the 40 brief overlaps and is caught, so the bench catches 26 of 30 mutants and the pending list is empty. The design review gained rows T5 to T8, and weaknesses W3 and W7 are closed.

Sign-off
--------

The clean ``make signoff`` of this release is run full-11, from a clean clone of commit a162167 with the locked limits compared, which rebuilt route-7 byte for byte, passed every project check and ended ``SIGNOFF PASS`` (runs/signoff.rst). The release run rel-1.0.2 was ``signoff run signoff/cpa_slice.toml --release`` in the same clone on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  slack        45 of 45 items passed, 207 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  lvs          11 of 11 items passed, 950 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  drc          3 of 3 items passed, 1523 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 26 minutes. Every recorded figure equals the record (setup slack 0.299 ns at ``func`` ss, hold slack 0.084 ns at ff, power 120.35 mW, drop 2.60% on ``vccd1``), so nothing was recorded anew.

What stays as it was
--------------------

* The four surviving mutants of the main draw (11, 23, 24, 26) and one of the control draw (94) change no output that any input reaches (runs/signoff.rst, weakness W2); both bars are met.
* The clock insertion delay on ``clk`` meets 3.5 ns with 11 ps to spare (weakness W6).
* The deadlines still allow a design one host cycle slower than this one; only the nominal check in simulation tells it apart (weakness W7).

The views are those of release 1.0 (runs/release-1.0.rst), since the layout is byte for byte the same.
