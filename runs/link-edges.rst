Host link edges
===============

Run lnk-1 was ``make link-edges-probe`` on the RTL at commit 509c36a, at 80 MHz and 50 MHz with the host taking every word at once. The probe drives the slice directly and prints its accesses, responses, telemetry releases and frame starts, and ``tests/cases/link_edges.py`` reads them. It checks nothing. It gave the figures behind the interface's statements on requests behind discarded words, on when a response is ready and on how long a sent telemetry half is kept.

.. code-block:: text

   discard: the last read allowed at A+210, carried out at A+226, 1 frame(s) late
   errors: zero-count write headers, worst 3 frame(s) late (errors_140.log)
   ready: access at 000, response ready at E + 1
   ready: access at 007, response ready at E + 2
   ready: access at 106, response ready at E + 5, 6, 7, 8, 9
   ready: access at 400, response ready at E + 5
   telemetry: half free at clk edge 4 after the host's take of the last word

.. list-table::
   :header-rows: 1

   * - Case
     - Interface before
     - Probe
     - Interface now
   * - ``wr(0x009, {1,2,3})``, ``rd(FRAME)``, a 12-word write at ``0x001`` (code 3), ``rd(FRAME)``
     - second read at the frame that the 120 ns rule gives
     - one frame later
     - can be one or more frames later
   * - ``rd(FRAME)``, 12 write headers of count 0 (code 4), ``rd(FRAME)``, 40 starts 5 ns apart
     - as above
     - up to three frames later
     - as above
   * - response of the last access at frame start ``E``
     - not given
     - ready at ``E + 1`` (global registers), ``E + 2`` (``ALPHA``, lane registers, refused table words), ``E + 5`` (a stopped lane's table), ``E + 5`` to ``E + 9`` (engine memories)
     - ready from ``E + 1`` to ``E + 9``, order against a telemetry frame complete then is free
   * - telemetry half after the host takes the packet's last word
     - kept until its last word has been sent
     - free from the fourth ``clk`` edge after that host edge
     - kept until the host has taken its last word, and for up to four ``clk`` edges after

The parser passes a word without the sync pattern in one cycle, and a request with code 2, 3 or 4 in two or three cycles more than its words, only once the access before it has been issued. A run of short error requests therefore falls behind the host, which delivers a word every 20 ns. The probe's worst case is three frames, and no bound was derived.

Unchecked: the 100 MHz grade, a synchronizer that takes a change one edge late (which the interface's four edges allow for), and a host that holds ``host_tx_ready`` low.
