Release 1.0.1
=============

Release 1.0.1 is release 1.0's layout, route-7 on the frozen outline of 2,760.92 by 1,376.32 um, with the host link's return after a reset and its transfer rule specified and tested, and a build that gives the same result under parallel make. The RTL is unchanged. The block is released as not signed off.

What changed
------------

*Interface of cpa_slice* now gives the valid and ready rule of both link directions (section Host link) and a deadline for the return of ``host_rx_ready`` after a core reset alone, a host reset alone and both resets together (section Resets). With both released at one instant, ``host_rx_ready`` is back within 195 ns, at the tenth host edge at the latest. *Integration notes*, section Resets, derives the deadlines from the synchronizer stages and the link handshake, with one edge of uncertainty for each crossing. The interface's statement that ``host_rx_ready`` falls at the second or third host edge after a core reset is corrected to the third or fourth.

The bench checks the transfer rule at every host edge and the deadlines at every reset release of every run, and its new twelfth run, ``reset_overlap``, asserts both resets together 36 times at random times against both clocks and releases them in either order, five times at one instant. Each check failed once on a patched RTL (``make tx-hold-bad``, ``make reset-return-bad``), and CI runs both. The design meets every deadline, with least slack 35.5 ns after a core reset, 21.0 ns after a host reset and 23.3 ns after both (run full-9).

``make -j8 signoff`` had failed within seconds in a clean clone. The stage targets now name what they read and run one at a time, and run par-1 gave the serial result under ``-j8``.

The design review gained rows T1 to T4 and the weaknesses W7 and W8.

Sign-off
--------

The clean ``make signoff`` of this release is run full-9, from a clean clone of commit 16ddc59 with the locked limits compared. It rebuilt route-7 byte for byte, passed every project check, and ended ``SIGNOFF OPEN`` with 29 checks passed and the mutants open. The release run rel-1.0.1 was ``signoff run signoff/cpa_slice.toml --release`` in the same clone on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  slack        45 of 45 items passed, 212 s
   PASS  ir           2 of 2 items passed, 1102 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   FAIL  mutants      1 of 2 items passed, 1241 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL cpa_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

It took 26 minutes. The release bars allow nothing open, so the open mutant item fails it, as it did for release 1.0.

Every recorded figure equals full-8's, so nothing was recorded anew. What stays open is listed in signoff/pending, with its figure and cause:

* mutants: 25 of 30 caught against the bar of 26. Four survivors change no output that any input reaches. The fifth holds the host link reset inactive, and its return of ``host_rx_ready`` after overlapping resets stays inside every new deadline, since its one host cycle of delay lies within the synchronizer cycle that the deadlines allow (runs mut-3 and full-9, probe rst-2).

The views are those of release 1.0 (runs/release-1.0.rst), since the layout is byte for byte the same. ``make -j8 handoff`` was run on an earlier form of the Makefile change, in the clean clone that also ran ``make -j8 ci``, and built and compared every view (548 port arcs a corner, none optimistic, the four-copy trial and its bad case, and the compliance report).
