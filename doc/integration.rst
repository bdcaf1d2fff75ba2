Integration notes
=================

The readout chip places four copies of ``cpa_slice``, one per SQUID readout comb. The copies are identical. The same GDS, LEF abstract, Liberty models and netlist serve all four, and the block needs nothing from the chip beyond what is stated here. Every figure below names the run that gave it. Route-7 is the routed layout at the outline of 2,760.92 by 1,376.32 um that *Specification of cpa_slice*, section RTL freeze, derives for the frozen RTL.

Views
-----

Every view is written to build/flow/final by the layout flow.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS, with the pin shapes on the pin and label datatypes
     - ``cpa_slice.gds``
     - ``make gds``
   * - LEF abstract, with pins and obstructions on met1 to met4 and the reserved met4 tracks left open outside the SRAMs
     - ``cpa_slice.lef``
     - ``make lef``
   * - Liberty timing model for the slow, typical and fast corners, each written in a session of its own
     - ``cpa_slice_slow.lib``, ``cpa_slice_typical.lib``, ``cpa_slice_fast.lib``
     - ``make liberty``
   * - final netlist
     - ``cpa_slice.v``
     - ``make netlist``
   * - parasitics per corner
     - ``cpa_slice_slow.spef``, ``cpa_slice_typical.spef``, ``cpa_slice_fast.spef``
     - ``make spef``
   * - constraints of the functional mode as the models were written with them, without the input driving cell
     - ``views.sdc``
     - ``make liberty``
   * - constraints per mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - kept in the repository
   * - pin order along each edge
     - ``flow/pin_order.txt``
     - kept in the repository

Release 1.3 is route-10 with the handshake ECO. Its views were written to build/eco/final by the ECO stage, with the same files and the same method, and ``make signoff`` at commit 67261e4 writes them there again. Its LEF abstract is equal to release 1.0.2's, its GDS, netlist and parasitics differ from route-10's only at the 35 added and 10 removed cells and the nets around them, and its Liberty models pass the same comparison against the layout. Since the ECO was folded into the source (commit db3402e, *Specification of cpa_slice*, section Release 1.3), there is no ECO stage, and build/flow/final holds the views of the layout that the flow builds from that source.

``make handoff`` makes the views of the first six rows in one run. The corners are ss at 1.60 V and 100 C, tt at 1.80 V and 25 C, and ff at 1.95 V and -40 C. The SRAMs have a typical Liberty view only, and that view is used at all three corners, so every figure that depends on an SRAM's timing or power is an estimate.

Outline and pins
----------------

The outline of route-7 is a rectangle of 2,760.92 by 1,376.32 um, and its core runs from (6.44, 10.88) to (2,754.48, 1,370.88) um. The width is a multiple of 3.68 um plus 0.92 um (3.68 x 750 + 0.92), and the height is a whole number of 2.72 um rows (506). The LEF abstract of route-7 has 159 signal pins and the two supply pins. Every signal pin is a 0.30 um by 1.20 um shape that touches its edge, on met4 at the north and south edges and on met3 at the east and west edges, centred on a routing track of its layer (0.46 + 0.92k um on met4, 0.34 + 0.68k um on met3).

The side and the order of the pins along each edge come from the pin order file. The north and south edges run west to east and the east and west edges south to north. The positions are read from the LEF abstract of route-7 and give the centres of the first and the last pin of each row, in x on the north and south edges and in y on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position in route-7 (um)
   * - ``host_rx_data[31:0]``
     - north
     - met4
     - 1,279.26 to 1,611.38
   * - ``host_rx_valid``, ``host_rx_ready``
     - north
     - met4
     - 1,624.26, 1,636.22
   * - ``host_clk``, ``host_rst_n``
     - north
     - met4
     - 1,647.26, 1,655.54
   * - ``host_tx_ready``, ``host_tx_valid``
     - north
     - met4
     - 1,666.58, 1,679.46
   * - ``host_tx_data[31:0]``
     - north
     - met4
     - 1,691.42 to 2,023.54
   * - ``cnv_nuller_data[15:0]``
     - east
     - met3
     - 457.30 to 600.10
   * - ``cnv_dac_valid``
     - east
     - met3
     - 609.62
   * - ``cnv_carrier_data[15:0]``
     - east
     - met3
     - 619.14 to 761.94
   * - ``cnv_adc_valid``
     - east
     - met3
     - 771.46
   * - ``cnv_adc_data[15:0]``
     - east
     - met3
     - 780.98 to 923.78
   * - ``scan_in[7:0]``
     - south
     - met4
     - 1,293.06 to 1,558.94
   * - ``scan_en``, ``test_mode``
     - south
     - met4
     - 1,594.82, 1,633.46
   * - ``clk``, ``rst_n``
     - south
     - met4
     - 1,669.34, 1,708.90
   * - ``scan_out[7:0]``
     - south
     - met4
     - 1,749.38 to 2,014.34
   * - ``tu_lock``, ``tu_frame_mark``
     - west
     - met3
     - 464.78, 489.94
   * - ``tu_ref_phase[15:0]``
     - west
     - met3
     - 515.10 to 891.14
   * - ``tu_phase_clear``
     - west
     - met3
     - 916.30
   * - ``vccd1``, ``vssd1``
     - none, straps across the block
     - met4
     - see Power

Bus bits stand in ascending order along the edge, bit 0 first. The functions of the ports are given in *Interface of cpa_slice*, section Ports.

Placement of copies
-------------------

Every fourth met4 track, counted from the die origin, is reserved for the chip's timing and test routes. The reserved tracks lie at 0.46 + 3.68k um from the block's origin. A copy keeps the chip's pattern when its origin lies on a multiple of 3.68 um in x from the chip's pattern origin. Because the width is 3.68n + 0.92 um, a copy mirrored about the y axis keeps the pattern as well. The rule concerns vertical tracks only, so a copy may be mirrored about the x axis freely.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Allowed
     - Condition
   * - R0
     - yes
     - x origin on the 3.68 um grid
   * - MY, mirrored about the y axis
     - yes
     - x origin on the 3.68 um grid
   * - MX, mirrored about the x axis
     - yes
     - x origin on the 3.68 um grid
   * - R180, mirrored about both axes
     - yes
     - x origin on the 3.68 um grid
   * - R90, R270 and their mirrors
     - no
     - the reserved tracks and the pin layers would turn horizontal

The four-copy trial also places each copy with its y origin on the 2.72 um row grid. While the height is a whole number of rows, the block's met3 pins then stay on the chip's met3 tracks in either vertical orientation, and the met4 pins stay on the chip's met4 tracks in either horizontal orientation. Copies may stand side by side in x and stacked in y, and the channels between them are the chip's choice.

Reserved tracks and clock layers
--------------------------------

Outside the SRAMs and the 1.0 um strips at their met4 pin edges, the block carries no shape on a reserved track. In the strips, route-13 has 121 shapes on reserved tracks, the met4 access of SRAM pins that lie under them (run comply-1), and so misses the statement of work's rule there. The abstract opens each reserved track 0.45 um to either side of its centre, which is room for a minimum met4 wire and its spacing, and blocks met4 everywhere else. Over the six SRAMs the reserved tracks are blocked, since the chip's routes cannot pass over a macro. The block's own blockages stop 1.0 um outside each SRAM edge that has met4 pins, so a track that meets an SRAM ends 1.0 um before the macro, at a dead end. The SRAMs have their met4 pins on their north and south edges.

Of the 751 reserved tracks of a route-7 copy, 249 run free from the copy's bottom edge to its top. The other 502 cross an SRAM and are blocked only over the macro and the 1.0 um strips at its north and south edges.

Inside the block, clock nets above the leaf level run on met3 and met4 only, and the clock pins ``clk`` and ``host_clk`` are met4 pins like the other pins of their edges. The chip can keep its clock feeds to the pins on met3 and met4 as well.

Power
-----

The supply pins are ``vccd1`` and ``vssd1``, the names used by the LEF abstract, the DEF and the Liberty models. Both are the block's met4 straps, 1.6 um wide. The strap centres lie at 9.66 + 14.72k um from the block's origin, ``vccd1`` at even k and ``vssd1`` at odd k, so each net repeats every 29.44 um. Every strap stands midway between two reserved tracks, 1.04 um from each of its edges to the centre of the track beside it. The straps have no met5, and the abstract has no obstruction on via4 or met5, so the chip's met5 can land on them anywhere along their length.

A strap that meets the SRAMs stops at least 4 um short of them. It keeps one segment in the channel between the two macro rows and short stubs in the strips between the SRAMs and the core's north and south edges, and the met1 rails join the stubs to the neighbouring straps.

.. list-table::
   :header-rows: 1

   * - Straps in route-7
     - ``vccd1``
     - ``vssd1``
   * - Strap columns
     - 94
     - 93
   * - Shapes in the abstract
     - 222
     - 219
   * - Shapes over the core's full height, 10.64 to 1,371.12 um
     - 30
     - 30
   * - Segments between the macro rows, 481.30 or 488.20 um
     - 64
     - 63
   * - Stubs beside the SRAMs, 10.92 to 37.02 um
     - 128
     - 126
   * - Feed points of the drop analysis
     - 402
     - 399

The block's drop analysis assumes horizontal chip met5 straps at a 200 um pitch, the first 100 um above the block's origin, and feeds the block where they cross its met4 straps. These are the feed points that sign-off uses. Every strap column of route-7 has one shape at least 201.6 um tall, which is one met5 pitch plus the met5 width, so that shape takes a whole met5 strap wherever the chip's met5 lies. A chip grid with a coarser met5 pitch, or with its met5 at other heights, must be analysed again at its own feed points.

Each rail may drop 3% of the supply inside the block. This is the block's share of the chip's drop budget, and the chip grid's own drop adds to it. The block's drop figures are estimates, because the SRAMs are charged 3 mW (512x32) and 2 mW (256x32) each without a power view of their own.

Clocks and timing
-----------------

``clk`` (80 MHz) enters on the south edge and ``host_clk`` (50 MHz) on the north edge. The two clocks are asynchronous. The insertion delay of ``clk`` must stay at or under 3.5 ns at the slow corner. The clock report (``make clock-report``) takes each register's latency midway between its early and late clock arrival, with the slow-corner parasitics and the input driven by sky130_fd_sc_hd__buf_4 as the constraints assume. The port budgets count from the mean latency, so the registers on the paths of the ports with budgets are held within 2% of the period or 300 ps of the mean, whichever is less.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay in route-7, slow corner (ns)
     - Port registers in route-7, farthest from the mean (ns)
     - Bound (ns)
   * - ``clk``
     - 3.26 to 3.49, mean 3.36, over 19,208 registers
     - 0.070
     - 0.250
   * - ``host_clk``
     - 1.49 to 1.53, mean 1.50, over 858 registers
     - 0.016
     - 0.300

The chip retimes the converter interface across the die. It should time the converter ports against a virtual clock with 3.5 ns of latency, as the block's own check does. Against that clock an input arrives 3.5 + 8.1 = 11.6 ns after the clock edge. In route-7 at the slow corner the converter ports meet this with 1.502 ns of setup slack (worst ``cnv_adc_data[13]``) and 0.997 ns of hold slack (worst ``cnv_adc_valid``).

Release 1.2 builds the ``clk`` tree from a designed top (*Specification of cpa_slice*, section Clock tree of release 1.2), and the block's clock arrives earlier than in release 1.1. In route-10 (run full-17) the ``clk`` registers arrive 2.658 to 3.001 ns after the edge at the pin (mean 2.824 ns, port registers within 0.145 ns of it) and the ``host_clk`` registers 1.841 to 2.048 ns, against 3.129 to 3.436 ns and 1.851 to 1.989 ns in route-9b. The Liberty models carry the new latencies. A chip that balanced its tree to release 1.1's models must balance it again to these. Against the virtual clock with 3.5 ns of latency the converter ports meet their budgets with 1.13 ns of input setup slack (worst ``cnv_adc_valid``), 1.41 ns of input hold slack and 3.15 ns of output setup slack, against +1.67 and +0.96 ns of input setup and hold in route-9b.

Paths through the SRAMs are timed on their typical view with a 10% derate, so every internal slack of the block is an estimate.

Port budgets
------------

Each port budget is the chip's share of the period. It counts from the mean clock arrival at the block's registers, which the constraints take from the layout. Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs see 20 fF. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Functional mode
     - Shift mode
   * - converter
     - ``cnv_adc_data[15:0]``, ``cnv_adc_valid``
     - ``cnv_carrier_data[15:0]``, ``cnv_nuller_data[15:0]``, ``cnv_dac_valid``
     - ``clk``
     - 8.1 ns in and out, of 12.5 ns
     - 8.1 ns in and out, of 50 ns
   * - timing unit
     - ``tu_ref_phase[15:0]``, ``tu_phase_clear``
     - ``tu_frame_mark``, ``tu_lock``
     - ``clk``
     - 5.6 ns in and out, of 12.5 ns
     - 5.6 ns in and out, of 50 ns
   * - host link
     - ``host_rx_data[31:0]``, ``host_rx_valid``, ``host_tx_ready``
     - ``host_rx_ready``, ``host_tx_data[31:0]``, ``host_tx_valid``
     - ``host_clk``
     - 8.0 ns in and out, of 20 ns
     - 8.0 ns in and out, of 50 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]``
     - ``scan_out[6:0]``
     - ``clk``
     - 6.25 ns in and out, of 12.5 ns
     - 20 ns in and out, of 50 ns
   * - scan chain 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``host_clk``
     - 10 ns in and out, of 20 ns
     - 20 ns in and out, of 50 ns
   * - resets
     - ``rst_n``, ``host_rst_n``
     -
     - none
     - at most 12.5 ns to the synchronizers, no hold check
     - as in functional mode

The clock uncertainty is 0.375 ns for setup and 0.05 ns for hold on ``clk``, and 0.6 ns for both on ``host_clk``. In functional mode ``scan_en`` and ``test_mode`` are held at 0, so the scan ports reach only the last flop of each chain. They carry budgets so that no port is left untimed.

Resets
------

Each clock has its own reset, ``rst_n`` on the south edge and ``host_rst_n`` on the north edge. Both are active low. They may be asserted at any time and in any order, with no relation to either clock, and each is released through a two-stage synchronizer on its own clock. The constraints bound each reset port to 12.5 ns at its synchronizers and check no hold, since the synchronizers take a release at any phase.

The input rules of *Interface of cpa_slice*, section Resets, come from the reset pins and the reset logic. The resets drive the asynchronous reset pins of sky130_fd_sc_hd dfrtp and sdfrtp cells, whose pulse-width limit at the slow corner is 0.372 ns at a 10 ps input slew and grows with the slew. On route-10 at the slow corner (run inrule-1), ``rst_n`` reaches the reset pins of its synchronizer in 1.37 to 1.39 ns and the first stage of the link reset in 1.72 to 2.18 ns. ``host_rst_n`` reaches its synchronizer in 0.30 to 0.55 ns and the link reset in 0.81 to 1.31 ns. The link reset is asserted while both resets are low, so a change of ``rst_n`` can reach it up to 1.4 ns (2.18 - 0.81 ns) after a change of ``host_rst_n`` made at the same instant. Two changes 5.0 ns apart therefore reach the link reset in their own order and at least 3.6 ns apart, and a pulse of 5.0 ns is more than ten times the pulse-width limit at a small slew. Two assertions at the same instant reach the link reset as one assertion, and two releases as one release. A release of ``rst_n`` at the instant ``host_rst_n`` is asserted would leave the link reset low for 0.41 to 1.37 ns, near the limit, so the link reset of either side might act or not. The rules exclude a release and an assertion at one instant for that reason. Keeping one reset high for 5.0 ns between two pulses gives the link reset's own pulses the same width.

The host link crosses between the clocks only through two Gray-pointer FIFOs, with a two-stage synchronizer on every pointer bit, and through a handshake between the two sides. The FIFO pointers and the handshake are reset only while both resets are asserted. A reset of one side alone is carried across by the handshake. A core reset holds ``host_rx_ready`` at 0 until both sides are out of reset and the link has been flushed, and a host reset leaves the lanes and the engine running. What each reset does at the ports is given in *Interface of cpa_slice*, section Resets.

Each side of the link has a handshake state, ``run``, ``stop``, ``clear`` or ``wait``, held in a Gray code and passed to the other side through a two-stage synchronizer, together with that side's reset. A side in ``run`` stops when its own reset or the other side's reset is seen, or the other side is seen in ``stop`` or ``clear``, and leaves ``run`` at a word boundary. The host side's boundary comes once ``host_rx_ready`` is 0 and no word is in flight. The core side's boundary comes once the register access in progress has finished. A side in ``stop`` moves to ``clear`` once it sees the other side in ``stop`` or ``clear``, or sees the other side's reset, but not while it sees the other side in ``wait``. In ``clear`` the FIFO pointers are emptied. A side moves from ``clear`` to ``wait`` when its own reset is released and the other side is seen in ``clear`` or ``wait``. From ``wait`` it goes back to ``clear`` on its own reset or when it sees the other side in ``stop``, so that neither side runs while the other is being reset, and otherwise on to ``run`` once the other side has been seen out of ``clear`` at two edges in a row. ``host_rx_ready`` rises at the host edge after the host side reaches ``run``.

The return deadlines of ``host_rx_ready`` in *Interface of cpa_slice*, section Resets, add up the following steps along the longest chain of each case. A synchronizer takes a change at the first or, when the edge comes too close, the second edge of its clock after it, so every crossing counts one edge of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Edges of the receiving clock
     - Counted as
   * - reset synchronizer output high after the release
     - 2nd or 3rd
     - 3 periods
   * - handshake state acted on by the other side
     - 3rd or 4th
     - 4 periods
   * - ``wait`` to ``run`` after the other side is seen out of ``clear``
     - 5th at most
     - 5 periods
   * - host side from stopping to ``stop``
     - 3
     - 3 ``host_clk`` periods
   * - core side from stopping to ``stop``, an engine read issued at the frame start included
     - 11 at most
     - 11 ``clk`` periods
   * - ``host_rx_ready`` high after the host side reaches ``run``
     - 1
     - 1 ``host_clk`` period

With ``T`` the ``clk`` period and ``H`` the ``host_clk`` period, a core reset alone gives two chains. Released late, the core's synchronizer (3 T), the core's step to ``wait`` (T), the host seeing it and reaching ``run`` (5 H) and ``host_rx_ready`` (H) add to release + 4 T + 6 H. Released early, the chain runs from the assertion: the core leaves ``run`` at its first edge (T), the host sees it (3 H) and reaches ``stop`` (3 H) and ``clear`` (H), the core sees that (4 T), and the host then needs 6 H, which adds to assertion + 5 T + 13 H. A host reset alone gives release + 6 H for the host's synchronizer (3 H), its step to ``wait`` (H), ``run`` (H) and ``host_rx_ready`` (H). Released early, its chain is the host's ``stop`` (H), the core seeing it (3 T) and finishing an access (11 T), the host seeing the core's ``stop`` (4 H), the core seeing the host's ``clear`` (4 T), and the host's 6 H, that is, assertion + 18 T + 11 H. When both resets are asserted together, the handshake restarts from ``clear`` on both sides, and the deadline is set by the side that reaches ``wait`` last: the core after its link synchronizer (3 T) and 3 T more to see the host's ``clear`` from the earlier release, or T after its own reset synchronizer (3 T) from its release, and the host after the same steps on its own clock. The host then reaches ``run`` 5 H after the core's ``wait`` and 1 H after its own, and ``host_rx_ready`` follows 1 H later.

A core reset asserted at a while the link flushes, after a release of the same sequence, can find the host side in ``wait`` with a view of the core side in ``wait`` or ``run``, which the core side leaves at its first edge after a. That view is up to two host edges old, and the host side runs once it has seen the core side out of ``clear`` at two edges in a row, so it can still reach ``run`` up to two host edges after the core side went back to ``clear``. It then sees the ``clear`` and stops as from a running link, which alone would start the core reset's assertion chain 2 H later. The core side, once its reset is released and it waits, can run in the same way on the host side's brief ``run``, and the host side in turn on the core side's, so the two sides can pass ``stop``, ``clear`` and ``wait`` several times before both run. No bound on these rounds is derived. The flush term, assertion + 5 T + 19 H, is the latest return that the sweeps below found, with a margin. A host reset in the flush needs no term of its own, because the host side's own reset takes it out of ``run`` or ``wait`` at its next edge, whatever it has seen of the core side.

Run seq-7 (``python3 tests/cases/reset_flush_sweep.py --orderings --second-side core --first-max 300000 --second-max 220000 --processes 1``) and run seq-8 (the same with ``--second-side host``) stepped two-reset sequences through the reference model at 80 and 50 MHz. A first reset of either side of up to 300 ns falls in each of the 13 gaps between the edges of the two clocks in their common period of 100 ns, and each further change, the second reset up to 220 ns long, lies in every gap up to the return of the first reset alone. Each change lies 1.001 ns after the edge that opens its gap, or 5 ns after the change before it. The model acts on the order of the changes and the edges alone, and every offset of the two clocks at which no edges tie gives the same order of edges, shifted in time, so these sequences cover every phase at 80 and 50 MHz. Only changes in the two gaps that are narrower than 2 ns at the bench's offset (0.5 and 2 ns) are not covered.

.. list-table::
   :header-rows: 1
   :widths: 28 14 28 30

   * - Second reset, before the return
     - Sequences
     - Latest return after its own rows
     - Latest return after the edge before the second assertion
   * - core reset after a core reset
     - 135,134
     - 99.5 ns (650 after)
     - 5 T + 360.5 ns (86 after 5 T + 15 H)
   * - core reset after a host reset
     - 111,299
     - 99.5 ns (1,667 after)
     - 5 T + 360.5 ns (189 after 5 T + 15 H)
   * - host reset after a core reset
     - 135,134
     - none after, least slack 66.0 ns
     -
   * - host reset after a host reset
     - 111,299
     - none after, least slack 66.0 ns
     - 

The worst sequence is a core reset of 7 ns at 1,044.001 ns and one of 25 ns at 1,201.001 ns, 1.001 ns after a ``clk`` edge that comes 3 ns before a host edge. Each side ran three times and stopped again on the other's ``stop`` or ``clear`` before both ran, and ``host_rx_ready`` returned at 1,623 ns, 59.5 ns after assertion + 5 T + 15 H and 20.5 ns inside the flush term. At other offsets of the clocks the host edges lie up to 2 ns later against the ``clk`` edges with the order of edges unchanged, which moves such a return to at most 5 T + 362.5 ns after the ``clk`` edge before the assertion. Sequences of three or more resets, and clock periods other than those swept, rest on these two-reset sweeps.

At the 100 MHz grade the sweep seq-5 stepped a grid of times over all 199 phases of the clocks at 9.95 and 20 ns and found a core reset in the flush back at most 5 T + 357.5 ns after its assertion, 22.5 ns inside the flush term, and the sweep seq-6 found host resets in the flush at least 62.35 ns inside the terms of their own rows. There the edges repeat only every 3.98 us, in 599 gaps, and the orderings sweep seq-10 (``--orderings --core-period 9.95 --host-period 20 --second-side core --first-max 210000 --second-max 30000 --stride 20 --processes 3``) placed the first fall in every 20th gap. Its 119,328 sequences came back at most 5 T + 359.85 ns after the edge before the second assertion, 20.15 ns inside the flush term, and 6 of them after 5 T + 15 H.

The host driver can wait for ``host_rx_ready`` after a reset with a time-out of 0.5 us, counted from the last change of either reset. The latest deadline term lies 445 ns after its reset at 80 MHz (a host reset alone, released early) and 430 ns at the 100 MHz grade (the flush term), so the time-out covers every case at both clocks, with 55 ns and 70 ns to spare.

The nominal return edges in *Interface of cpa_slice*, section Resets, follow the same chains with every synchronizer taking a change at the first edge of its clock after it. Write C(t) for the first ``clk`` edge strictly after a time t, H(t) for the first host edge, and C\ :sup:`n`, H\ :sup:`n` for the n-th. Each step then takes a fixed number of edges:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Nominal edge
   * - reset synchronizer output high after a release at t
     - 2nd edge after t
   * - a state that the other side changes at its edge e, seen by this side
     - 2nd edge after e, acted on at the 3rd
   * - ``clear`` to ``wait``, once the own reset is out and the other side is seen in ``clear`` or ``wait``
     - the edge after both
   * - ``wait`` to ``run``, after the other side reaches ``wait`` at its edge e
     - 4th host edge after e (seen at the 2nd, seen twice at the 3rd)
   * - ``host_rx_ready`` high after the host side reaches ``run``
     - the next host edge
   * - core side from stopping to ``stop`` with a register access in progress
     - two edges after the answer reaches the executor, at most the 10th ``clk`` edge after the frame start at which the access began

The core side's stop edge F follows from the time at which the answer of an access issued at the frame start E reaches the executor, which takes it at that edge and hands the result on at the next. A global register other than ``ALPHA``, ``TAU`` and ``TELEMETRY_DROPS`` answers at E, so the core side stops at E + 2. Those three, a lane's ``FREQ``, ``NULLER`` and ``AMPLITUDE``, any write to the engine and a refused table word of a running lane answer at E + 1 (stop at E + 3). A table word of a stopped lane comes back through the lane's table port at E + 4 (stop at E + 6). An engine memory read waits for its slot R, one to five edges after E, passes three memory and return stages and answers at R + 3 (stop at R + 5, at E + 10 at the latest). Run seq-3 took the core side's stop edge from the RTL for 40 accesses covering every row of the interface's table, each with the host reset asserted 4 ns and 16.5 ns before E (E one and two ``clk`` edges after the assertion), and found all 80 on the model's edge, the engine reads in all five slots.

Both resets asserted together reset both handshakes to ``clear`` and both FIFO pointers. With r\ :sub:`c` and r\ :sub:`h` the releases of ``rst_n`` and ``host_rst_n`` and r\ :sub:`e` the earlier, the core side's link reset ends at C\ :sup:`2`\ (r\ :sub:`e`), it sees the host side's ``clear`` two edges later, and its own reset ends at C\ :sup:`2`\ (r\ :sub:`c`), so it reaches ``wait`` at the later of C\ :sup:`5`\ (r\ :sub:`e`) and C\ :sup:`3`\ (r\ :sub:`c`). The host side likewise reaches ``wait`` at the later of H\ :sup:`5`\ (r\ :sub:`e`) and H\ :sup:`3`\ (r\ :sub:`h`). The host side reaches ``run`` at the later of H\ :sup:`4` after the core side's ``wait`` and the host edge after its own, and ``host_rx_ready`` rises one host edge later. Together, it is the fifth host edge after the latest of C\ :sup:`5`\ (r\ :sub:`e`), C\ :sup:`3`\ (r\ :sub:`c`), r\ :sub:`h` and H\ :sup:`2`\ (r\ :sub:`e`). At 80 and 50 MHz the last term never sets the edge, since two host periods are shorter than five ``clk`` periods.

A core reset alone, asserted at a, resets the executor, so the core side leaves ``run`` at C(a) with no access in progress. The host side sees the reset at H\ :sup:`2`\ (a): through the synchronized core reset where H(a) comes first, and otherwise through the core side's ``stop``, seen two host edges after C(a). ``host_rx_ready`` falls at H\ :sup:`3`\ (a), and the host side reaches ``stop`` at its stop edge S, the first host edge from H\ :sup:`3`\ (a) with ``host_rx_ready`` at 0 and no word taken at the edge before, and ``clear`` at H(S). The core side reaches ``clear`` at C\ :sup:`3`\ (S) and ``wait`` at the later of C\ :sup:`3`\ (H(S)) and C\ :sup:`3`\ (r\ :sub:`c`); the host side reaches ``wait`` at H\ :sup:`3`\ (C\ :sup:`3`\ (S)), which never sets the return. ``host_rx_ready`` is therefore 1 again at the fifth host edge after the later of C\ :sup:`3`\ (r\ :sub:`c`) and C\ :sup:`3`\ (H(S)).

A host reset alone, asserted at a, resets the host port, so ``host_rx_ready`` falls at once, no word is in flight, and the host side reaches ``stop`` at H(a). The core side sees the reset at C\ :sup:`2`\ (a) and issues no access after that edge, so it reaches ``stop`` at C\ :sup:`3`\ (a), or later where an access is in progress, at its stop edge F, and ``clear`` at C(F). The host side sees that at H\ :sup:`2`\ (F) and reaches ``clear`` at H\ :sup:`3`\ (F); the core side sees the host side's ``clear`` and reaches ``wait`` at C\ :sup:`3`\ (H\ :sup:`3`\ (F)). The host side reaches ``wait`` at the later of H\ :sup:`3`\ (r\ :sub:`h`) and H\ :sup:`4`\ (F), and ``host_rx_ready`` is 1 again at the fifth host edge after the later of r\ :sub:`h` and C\ :sup:`3`\ (H\ :sup:`3`\ (F)).

Any other sequence, such as a second reset in the flush, a reset of one side after the other side's release or a reset close to a return, has no closed form. Its nominal edge is the one that both handshakes give when they are stepped edge by edge with these rules and first-edge synchronizers, as the reference model does. Run seq-2, the twelve bench runs on the RTL with the handshake of release 1.3, the three reset runs also from five random start states, judged 1,296 returns in each start (core_reset 395, host_reset 377, reset_overlap 524), every one on the model's edge and by its deadline. They hold 1,000 drawn sequences, none outside the input rules, and 48 directed core resets in the flush of a core reset or a host reset at the sweep's latest spacings and phases. The directed ones returned up to 23.75 ns after the terms of their own rows and at least 16.25 ns inside assertion + 5 T + 15 H. The 82 drawn sequences with a flush term returned at least 24.48 ns inside the terms of their own rows.

For the silicon column, the same chains were evaluated with one more edge at every crossing of an asynchronous change (each reset synchronizer, and each state seen by the other side, but not a state that has stood still since before the other side's reset ended) over every phase between the clocks in steps of 0.25 ns, by ``python3 scripts/return_edges.py``. The latest return comes at most 2 host edges after the nominal one for a core reset set by its release, 3 for one set by S, 1 for a host reset set by its release, 4 for one set by F, and 2 for both resets, and never after the deadline. For both resets released at one instant the nominal return is the seventh host edge after the release in 18.3% of the phases, the eighth in 80.0% and the ninth in 1.7%. This evaluation covers the three cases of the closed forms only.

The step table above counts 11 ``clk`` periods for the core side's way from stopping to ``stop`` with an engine read in flight, where the structure gives at most 10 edges after the frame start that began the read. The host reset's assertion deadline therefore holds one ``clk`` period in hand; it stays as given, as the bound for the chip.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 80 MHz, ``host_clk`` 50 MHz
   * - scan shift
     - 1
     - 1
     - both at 20 MHz

The block has eight scan chains of mux-D flops. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flops and are balanced in length, and chain 7 holds the ``host_clk`` flops. No chain mixes clocks. ``scan_en`` opens every clock gate. ``test_mode`` bypasses the reset synchronizers, so the reset pins reach the flops' asynchronous inputs directly, and the tester must hold both resets still while it shifts. ``test_mode`` must be 0 in functional mode.

The chains are stitched by location after the first global placement, in the order in which the stitching walks the placed flops, so their order and lengths follow the layout. Release 1.1 has 403 more ``clk`` flops than release 1.0.2 (the lanes' read registers, the CORDIC's valid bits and the engine's new flags), and every chain was stitched again:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Release 1.0.2
     - Release 1.1
   * - 0 to 6
     - ``clk``
     - 2,744 flops each (19,208)
     - 2,801 or 2,802 flops (19,611: 2,802 in chains 1, 3, 5 and 6)
   * - 7
     - ``host_clk``
     - 858 flops
     - 858 flops, stitched again

Scan patterns made for release 1.0.2 no longer apply to release 1.1 and must be generated again from its routed netlist. The flop at each chain's end is given in the flow's placement log (message FLW-0954).

Liberty models against the layout
----------------------------------

The Liberty models are written from the routed layout with its extracted wires, one corner a session, under ``views.sdc``. That file is the functional SDC without the input driving cells and without the block's 5% OCV derates, so the models are nominal, as the kit's own cells are, and the chip's timing applies its derates to them. Each model of route-7 was compared with the routed layout, timed with its own parasitics at the same corner under the same file, at the slews and load of that session (no input slew and 20 fF on the outputs). The comparison takes setup and hold at the inputs and the latest and the earliest clock-to-output delay at the outputs, each as the worst of rise and fall, for the converter (``cnv_``), timing-unit (``tu_``) and host (``host_rx_``, ``host_tx_``) ports. The table gives the range of model minus layout over the ports of each group, and in brackets the number of ports at which the model is optimistic by more than 10 ps, that is, asks less setup or hold, gives an earlier latest output or a later earliest output. No worst port path runs through an SRAM, so none of these figures rests on the typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Group
     - Arc
     - Ports
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``cnv``
     - setup
     - 17
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``cnv``
     - hold
     - 17
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``cnv``
     - latest output
     - 33
     - -0.004 to -0.002 (0)
     - -0.001 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``cnv``
     - earliest output
     - 33
     - -0.005 to -0.003 (0)
     - -0.003 to -0.001 (0)
     - -0.002 to -0.001 (0)
   * - ``tu``
     - setup
     - 17
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``tu``
     - hold
     - 17
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``tu``
     - latest output
     - 2
     - -0.003 to 0.000 (0)
     - 0.000 to 0.001 (0)
     - 0.000 to 0.000 (0)
   * - ``tu``
     - earliest output
     - 2
     - -0.006 to -0.003 (0)
     - -0.002 to -0.001 (0)
     - -0.001 to -0.001 (0)
   * - ``host_rx``
     - setup
     - 33
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``host_rx``
     - hold
     - 33
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``host_rx``
     - latest output
     - 1
     - -0.003 to -0.002 (0)
     - -0.001 to -0.001 (0)
     - 0.000 to 0.000 (0)
   * - ``host_rx``
     - earliest output
     - 1
     - -0.004 to -0.003 (0)
     - -0.002 to -0.001 (0)
     - -0.001 to -0.001 (0)
   * - ``host_tx``
     - setup
     - 1
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``host_tx``
     - hold
     - 1
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
     - 0.000 to 0.000 (0)
   * - ``host_tx``
     - latest output
     - 33
     - -0.006 to -0.001 (0)
     - -0.003 to 0.000 (0)
     - -0.002 to 0.000 (0)
   * - ``host_tx``
     - earliest output
     - 33
     - -0.009 to -0.003 (0)
     - -0.004 to -0.001 (0)
     - -0.003 to -0.001 (0)

The groups are formed by port name, so ``host_rx_ready`` is the one output of the host receive group and ``host_tx_ready`` the one input of the host transmit group. Every arc of the route-7 models lies within 9 ps of the layout's, and none is optimistic.

The models' clock tree arcs against the layout's register clock arrivals, both nominal, are given below. They differ from the clock report's figures, which carry the derate and the clock port's driving cell.

.. list-table::
   :header-rows: 1

   * - Clock
     - Arrival
     - Slow, layout and model (ns)
     - Typical, layout and model (ns)
     - Fast, layout and model (ns)
   * - ``clk``
     - earliest
     - 3.175, 3.067
     - 1.748, 1.708
     - 1.160, 1.133
   * - ``clk``
     - latest
     - 3.406, 3.406
     - 1.882, 1.882
     - 1.251, 1.251
   * - ``host_clk``
     - earliest
     - 1.407, 1.407
     - 0.770, 0.770
     - 0.515, 0.515
   * - ``host_clk``
     - latest
     - 1.453, 1.453
     - 0.808, 0.808
     - 0.557, 0.557

``make compare-views`` repeats the comparison for each corner and fails while any arc is optimistic. It writes a log per corner and a table per port to build/handoff, or to the folder that ``HANDOFF_DIR`` names.

Release 1.1's models compare the same way on its layout route-9b (run full-13): none of the 548 port arcs is optimistic at any corner, and model minus layout lies between -0.012 and +0.004 ns at the slow corner, -0.006 and +0.002 ns at the typical one and -0.004 and 0.000 ns at the fast one. Every function output is driven by a buf_4 port buffer 10 to 15 um from its pin. On release 1.1's first layout (route-8f, run full-12) two ``host_tx`` outputs were driven by a buf_1 some 30 um away, and their models came up to 59 ps early at the slow corner, since a model leaves out the wire between the last cell and the pin (*Design review*, weakness W9).

Release 1.2's models compare the same way on route-10 (run full-17): none of the 548 port arcs is optimistic at any corner, and model minus layout lies between -0.012 and 0.000 ns at the slow corner, -0.007 and +0.001 ns at the typical one and -0.003 and +0.001 ns at the fast one. The models' ``clk`` tree arcs give 2.420 to 2.767 ns at the slow corner (layout 2.424 to 2.767 ns), 1.330 to 1.526 ns typical and 0.884 to 1.021 ns fast, and ``host_clk``'s 1.717 to 1.924, 0.911 to 1.039 and 0.603 to 0.699 ns, each within 5 ps of the layout. Every output, ``scan_out[0]`` to ``scan_out[7]`` included, is driven by a buf_4 port buffer within 15 um of its pin. The scan chains are release 1.1's: route-10 starts from the same placement, whose DEF is equal byte for byte.

Four-copy trial
---------------

``make four-copies`` reads the kit's technology LEF and the block's LEF abstract into a test die with OpenROAD and places four copies with channels of 60 um. ``slice0`` stands in R0, ``slice1`` beside it mirrored about the y axis, ``slice2`` above ``slice0`` mirrored about the x axis, and ``slice3`` above ``slice1`` mirrored about both. The abstract does not carry the SRAM footprints, so the trial reads the placement and orientation of every SRAM from the block's DEF and the size and met4 pin edges of each SRAM from its LEF in build/kit. It prints a verdict for each check and closes with the counts, and it writes its log and the test floorplan as DEF to build/handoff.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Names
   * - ``TRIAL_LEF``
     - ``build/flow/final/cpa_slice.lef``
     - the LEF abstract
   * - ``TRIAL_BLOCK_DEF``
     - ``build/flow/final/cpa_slice.def``
     - the DEF that places the SRAMs
   * - ``TRIAL_SRAM_LEFS``
     - ``build/kit/sky130_sram_*.lef``
     - the SRAM views
   * - ``TRIAL_FEED_ORIGIN``
     - 0
     - the height of the chip's first met5 strap above the die origin, in um
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - the folder for the logs and the test floorplan

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - route-7
   * - die
     - each copy lies inside the die
     - pass
   * - grid
     - each copy's origin lies on the manufacturing grid, x on the 3.68 um grid and y on the 2.72 um row grid, and each of its reserved tracks on the chip's pattern at 0.46 + 3.68k um
     - pass, 751 of 751 tracks on the pattern in every orientation
   * - overlap
     - no two copies overlap
     - pass
   * - tracks
     - every reserved track of each copy is free of met4 obstructions and pins, 0.45 um to either side of its centre, everywhere outside the SRAM footprints widened by 1.0 um at their met4 pin edges
     - pass, 249 of 751 tracks free over the full height, 502 blocked only over the SRAMs
   * - pins
     - every signal pin touches the copy's edge on its side, on a layer that runs into that edge, and no obstruction of its layer covers it
     - pass, 159 pins in every copy
   * - met5
     - the abstract has no obstruction on via4 or met5
     - pass
   * - straps
     - every supply shape of the abstract is on met4, and each net has shapes at least 201.6 um tall, which take met5 at any origin
     - pass, 94 of 222 ``vccd1`` and 93 of 219 ``vssd1`` shapes, the shortest 481.30 um, and 254 stubs joined through the rails
   * - feed
     - 1.6 um chip met5 straps every 200 um land on every strap shape of each copy that is at least 201.6 um tall, on both nets
     - pass, 674 landings in R0 and MY and 801 in MX and R180, none missed

Route-7 passes all 23 checks. The tracks check of every copy fails when the DEF or an SRAM view cannot be read, when an SRAM of the DEF has no view, and when the DEF's outline differs from the abstract's. ``make four-copies-bad`` moves ``slice1`` 0.92 um east, off the 3.68 um grid, and passes only when that turns the grid check of ``slice1`` to a failure and leaves every other verdict as the plain trial gives it. On route-7 the moved copy fails with its origin at 2,886.04 um, 0.92 um past the pitch, and the other 22 checks pass.

Open items
----------

The open items of the block, with their figures, are listed in the README's open items.
