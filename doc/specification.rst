Specification of cpa_slice
==========================

``cpa_slice`` synthesizes the bias carriers and nuller tones of one SQUID readout comb, demodulates the comb's ADC samples, and servoes each carrier's phase, the comb's cable delay and the nuller amplitudes, so that cryostat drift is tracked and each carrier's leakage into neighbouring LC resonances is nulled at the SQUID input. A bolometer-array readout chip places four copies, one per comb, for 128 carriers. The block runs on one 80 MHz core clock, ``clk``, and a 50 MHz host link clock, ``host_clk``, and is built flat in sky130_fd_sc_hd with six SRAM macros.

What is seen at the ports and in the registers is specified in *Interface of cpa_slice*. The loop arithmetic, the CORDIC and the plant used in verification are specified in *Correction loops of cpa_slice*. This document gives the structure, sizes, clocking, floorplan and margins.

Data flow
---------

A frame is 16 cycles of ``clk`` and carries one converter sample, so the converter rate is 5 MS/s. Each lane serves 16 carriers, one per cycle, and two lanes give 32 carrier samples per frame, or 2.0 carrier samples per clock cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lane`` (one per lane)
     - per-carrier frequency words and amplitudes, per-carrier phase and I/Q files, table read, quadrant folding, six 16x16 products, lane sums, staggered decimation, four-entry result queue
   * - ``frame_seq``
     - frame counter, strobe alignment and flywheel, window counter, lock
   * - ``cnv_if``
     - ADC input register, frame sample register, lane-sum adder with saturation, DAC output registers
   * - ``tu_if``
     - reference phase capture, phase clear, frame mark and lock outputs
   * - ``engine``
     - result arbitration, pipelined CORDIC, nuller, carrier phase and delay loops, history, loop state and telemetry memories
   * - ``host_if``
     - two Gray-pointer FIFOs, packet boundary counter, parser, register map, responses, telemetry streamer

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

The strobe to DAC latency is 25 cycles, against a bound of 26:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - strobe and sample capture
     - 1
   * - phase to table address, SRAM read into a register
     - 2
   * - quadrant folding
     - 1
   * - products, two pipeline stages
     - 2
   * - carrier and nuller terms
     - 1
   * - accumulation of 16 slots
     - 16
   * - lane sums added and saturated
     - 1
   * - DAC output register
     - 1

Sizing
------

``LANES`` is a parameter of the top level, 2 or 3. Each lane brings its own table and history macro, so the floorplan holds ``2 * LANES + 2`` macros. The value is set after the first synthesis to the one whose cell count comes nearer 38,000 cells. The counts and the decision are recorded in the synthesis run record.

Size
----

The statement of work estimated the slice at about 38,000 cells. The plan is corrected to the size of the trial synthesis at ``LANES = 2``, about 66,000 cells. Synthesis of the frozen RTL gives 66,134 cells, of which 20,066 are registers, 310 are clock gates and 6 are the SRAM macros, and 767,247 um2 of standard-cell area. Registers are flip-flops. Sign-off run full-3 counts 66,128 cells in this netlist, which is the count without the macros, and 65,792 logic cells, which also leaves out its 334 buffers and 2 tie cells. The area that the cells take in the routed layout, and the outline for the utilization target, are given under RTL freeze.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Registers
     - Cells in run syn-3
   * - ``lane`` 0
     - 10,500
     - 15,536
     - 4,273
     - 15,338
   * - ``lane`` 1
     - 10,500
     - 15,358
     - 4,273
     - 15,136
   * - ``engine``
     - 9,000
     - 26,134
     - 7,567
     - 26,161
   * - ``host_if``
     - 4,500
     - 8,560
     - 3,830
     - 8,720
   * - ``cnv_if``
     - 500
     - 320
     - 66
     - 323
   * - ``frame_seq``
     - 400
     - 77
     - 19
     - 77
   * - ``tu_if``
     - 200
     - 58
     - 36
     - 58
   * - top level (core reset synchronizer)
     -
     - 91
     - 2
     - 96
   * - total
     - 35,500
     - 66,134
     - 20,066
     - 65,909

The planned cells per unit are the plan's estimates, which the trial synthesis record compares with the first synthesis. Against them the engine is 2.9 times as large, ``host_if`` 1.9 times and each lane about 1.5 times.

The split by function comes from run syn-3. It synthesizes the frozen RTL with the same libraries, constraints and register rules, and keeps every submodule as a group of cells after optimizing across its borders. It has the same 20,066 registers, each in the same module, and 65,909 cells, 225 fewer than the synthesis above, because the added groups change some of the mapping. Logic at a border can fall on either side. In syn-3 the read multiplexers of each lane's register files are counted with the lane's pipeline, and the read multiplexer of the response buffer with the response FIFO.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells
     - Registers
   * - ``lane`` 0
     - carrier register files (frequency, amplitude and nuller words of 16 carriers, loop enables), their 48 clock gates and write logic
     - 3,556
     - 1,568
   * -
     - six 16x16 products in two stages, carrier and nuller terms
     - 5,412
     - 380
   * -
     - two-entry result queue
     - 828
     - 238
   * -
     - phase ring, table address and read, quadrant folding, I and Q accumulator rings, lane sums, register port
     - 5,541
     - 2,087
   * -
     - table macro
     - 1
     - 0
   * - ``lane`` 1
     - the same functions
     - 15,136
     - 4,273
   * - ``engine``
     - CORDIC, 16 iterations
     - 6,843
     - 1,228
   * -
     - CORDIC gain correction of x and y
     - 2,402
     - 580
   * -
     - CORDIC operand registers and angle delay
     - 448
     - 125
   * -
     - 14 hold pipelines, which carry each result's values through the loops
     - 3,334
     - 2,724
   * -
     - shared multiplier
     - 1,058
     - 123
   * -
     - loop arithmetic (errors, pass sums, delay fit, nuller step, carrier phase and amplitude)
     - 6,949
     - 902
   * -
     - per-carrier loop registers (fit constants, loop enables and history pointers of 32 carriers) and their 96 clock gates
     - 1,717
     - 1,216
   * -
     - result arbitration, ports of the loop state, history and telemetry memories, their clearing, register port, telemetry frames
     - 3,406
     - 669
   * -
     - four macros
     - 4
     - 0
   * - ``host_if``
     - response buffer of 64 words with its 64 clock gates, response queue and writer
     - 2,926
     - 2,319
   * -
     - response FIFO of 8 words
     - 2,020
     - 292
   * -
     - request FIFO of 16 words
     - 668
     - 557
   * -
     - host port (input registers, word counters, addresses of unanswered requests)
     - 951
     - 293
   * -
     - parser
     - 887
     - 131
   * -
     - executor
     - 337
     - 63
   * -
     - register map
     - 317
     - 123
   * -
     - telemetry streamer
     - 126
     - 28
   * -
     - link state, handshake and reset synchronizers
     - 36
     - 24
   * -
     - logic between the submodules
     - 452
     - 0
   * - ``cnv_if``
     - ADC and frame sample registers, lane-sum adder with saturation, DAC registers
     - 323
     - 66
   * - ``frame_seq``
     - frame and window counters, strobe alignment and flywheel, lock
     - 77
     - 19
   * - ``tu_if``
     - reference phase capture, phase clear, frame mark and lock outputs
     - 58
     - 36
   * - top level
     - core reset synchronizer
     - 96
     - 2
   * - total
     -
     - 65,909
     - 20,066

Most registers hold state that the interface and loop specifications call for. Each lane keeps 1,568 bits of carrier words and enables and 1,504 bits of phase and accumulator rings. The engine keeps 2,724 bits in its hold pipelines, 1,933 in the CORDIC pipeline and 1,216 in the per-carrier loop registers. The host interface keeps 2,048 bits in the response buffer (64 words of 32 bits) and 768 bits in the FIFOs (16 and 8 words). Together these are 14,833 registers, 74% of the total. Most of the logic is arithmetic. The twelve 16x16 products of the two lanes with their terms take 10,737 cells, the CORDIC 9,693, and the loop arithmetic with the shared multiplier 8,007.

The split was measured on synthesized netlists only. The cells that layout adds to each unit (scan, clock tree, repair and taps) were not counted by function, and the timing figures of syn-3 were not used.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_lane[i].u_lane.u_table``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - quarter-wave sine and cosine, read every cycle
   * - ``u_engine.u_hist[i]``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - response history, 16 carriers x 16 deep x 2 words
   * - ``u_engine.u_state``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - loop state, at most 5 words per carrier
   * - ``u_engine.u_telem``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - two telemetry frames of 128 words

The six macros cover 1.52 mm2. They have a typical timing view only, and give read data about 0.4 ns after the falling edge of their clock. Every read data bus therefore goes straight into a register, and address, data and enables come straight from registers placed next to the macro's pins. With the 10% derate on a typical-only view, read data arrives about 0.58 ns after the falling edge, which leaves about 5 ns of setup slack. Timing figures that depend on these views are estimates.

The Liberty sets a 0.04 ns maximum transition on the address and mask pins, which no cell of the library meets (a buf_16 driving one pin alone gives 46 ps at the slow corner). The constraints set 0.1 ns on those pins, the flow repairs against a run-time copy of the Liberty without the 0.04 ns figure, and the pins are listed as macro pins with that reason.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Uncertainty, setup / hold
   * - ``clk``
     - port, south edge
     - 12.5 ns
     - 50 ns
     - 0.375 / 0.05 ns
   * - ``host_clk``
     - port, north edge
     - 20 ns
     - 50 ns
     - 0.6 / 0.6 ns

There is no divided or generated clock. The converter rate is a strobe on ``clk``. Register files that change rarely (frequency words, amplitudes, configuration) are clock-gated by their write enables through ``clock_gate`` (sky130_fd_sc_hd__sdlclkp), whose test enable is ``scan_en``.

The ``clk`` tree starts at the south-edge pin, runs as a trunk on met3 and met4 to the centre of the channel between the macro rows, and fans out along it. Clock nets above the leaf level use met3 and met4 only. Gated branches are balanced against free ones. The insertion delay at the slow corner must stay at or under 3.5 ns, and the converter ports are timed against a virtual clock with 3.5 ns latency. The ``host_clk`` tree is local to the host interface in the north gap.

Each clock has its own reset, ``rst_n`` and ``host_rst_n``, asserted asynchronously and released through ``reset_sync``, which ``test_mode`` bypasses. The host link crosses the clock domains only through the two Gray-pointer FIFOs, with ``sync_2ff`` on every pointer bit, and through the synchronized reset handshakes.

A write that a core reset cuts keeps the words that were carried out at frame starts before the reset, and its later words are discarded. Only a lane table shows those words afterwards, because the reset clears every other register that a write reaches.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 12.5 ns and 20 ns
   * - ``shift``
     - 1
     - 1
     - 50 ns both

Scan uses mux-D flops, swapped in after the floorplan and stitched by location after a first global placement into eight chains. Chains 0 to 6 hold the ``clk`` flops, balanced in length, and chain 7 holds the ``host_clk`` flops. No chain mixes clocks, and none ends on the first stage of a synchronizer. The scan ports stand in the RTL with ``scan_out`` tied low and are listed as inserted.

Timing budgets
--------------

At the slow corner (ss, 1.60 V, 100 C) the 12.5 ns period, less 0.375 ns of uncertainty, 5% derate, clock-to-output, setup and the scan mux, leaves about 10.5 ns of logic per stage, or about eight full-adder delays. The 16x16 products therefore take two stages, and adders wider than 24 bits use a parallel-prefix form or are split.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget in and out
     - Left inside the block
   * - converter (``cnv_``)
     - east
     - 8.1 ns
     - 12.5 - 8.1 - 0.375 = 4.0 ns
   * - timing unit (``tu_``)
     - west
     - 5.6 ns
     - 12.5 - 5.6 - 0.375 = 6.5 ns
   * - host link (``host_rx_``, ``host_tx_``)
     - north
     - 8 ns
     - 20 - 8 - 0.6 = 11.4 ns

Port budgets count from the mean clock arrival at the registers. Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs see 20 fF. The ADC register and the DAC output registers sit within 150 um of their pins with no logic between register and port, and the lane sums are added in the cycle before the DAC register.

Against the virtual clock with 3.5 ns latency, as the chip sees the converter ports, an input arrives 3.5 + 8.1 = 11.6 ns after the clock edge. An input path is then limited to 12.5 + L - 11.6 - 0.375 - t_setup = 0.525 + L - t_setup, where L is the actual insertion delay, and an output path to 12.5 + 3.5 - 8.1 - 0.375 - L = 7.525 - L including the clock-to-output delay.

Floorplan
---------

::

    north:  host_clk, host link pins
    +--------------+  +---------+                  +--------------+
    | hist0        |  | telem   |   host_if        | table0       |
    |              |  +---------+   (north gap)    |              |
    +--------------+                               +--------------+
    west: tu pins   engine, frame_seq, tu_if   lane0 ..... cnv_if   east: converter pins
                                               lane1 .....
    +--------------+  +---------+                  +--------------+
    | hist1        |  | state   |  clock, test     | table1       |
    |              |  +---------+  (south gap)     |              |
    +--------------+                               +--------------+
    south:  clk, rst_n, scan pins

Data flows from west to east. The timing unit and the engine are on the west, the lanes with their tables and the converter interface on the east, where both lane sums meet. The host interface sits in the north gap beside the telemetry macro it streams from. The macros stand in a north and a south row, with their port-0 pins turned toward the central channel.

The outline is rectangular. Its width is a multiple of 3.68 um plus 0.92 um, so that a copy mirrored about the y axis keeps the reserved met4 track pattern. The core is inset at least 5 um inside the die on every side. Every address, mask and port-1 pin of a macro faces a row, since its driver or tie cell must stand beside it to hold the SRAM's 0.1 ns pin slew. The four corner macros therefore stand clear of the core edges by a strip of rows: at least 26.5 um at the sides, which takes the 5 um tap halo, a row of at least 14 um that gets tap cells, and a whole strap of each supply net, and at least 11 um at the top and bottom, which takes the halo and two rows. The west channels, where the engine's address pins of four macros face each other, are at least 60 um wide, and the other channels at least 30 um. Soft blockages keep the channels and strips free of logic. Each driven address and mask pin has a buffer of its own placed at the pin and each tied pin its own tie cell, both fixed once legalized. Each macro's pin edge lies 0.8 um above a multiple of 6.9 um (the global-route tile), and macro x positions are chosen to put as few met4 pins as possible under a reserved track.

Utilization counts standard cells (logic, scan, clock tree, repair buffers and taps, but not fill or decap) against the core area outside the macros, measured on the routed design. With the macros counted the six SRAMs could not take about two thirds of the area. The target is 46%. Scan flops add 6.3 um2 each over plain ones, and taps, the tree and repair add several points more, so until RTL freeze the core is sized from the synthesized area plus the scan swap, the taps and the growth measured on the last placed run. At RTL freeze the outline is fixed from the routed first full pass.

Power grid
----------

The grid is met1 rails and met4 straps only, and the block's supply pins are on the met4 straps, under the chip's met5. The SRAMs bring their supplies as rings just inside their edges (met3 along the pin edges, met4 up the sides), fenced by thin obstructions that leave only via4 from met5 open. Each macro is joined at all four corners by short met3 stubs into both met3 bands of each ring and via3 up to the flanking met4 straps. The GDS has no other metal at those points, so the flow uses a run-time copy of each SRAM LEF whose obstruction is opened only where a stub enters, and DRC and LVS on the merged GDS judge the stubs. The drop analysis sees the bands and sides of a ring as separate shapes that meet only at the macro's own node, so a band fed from one end carries the whole current to its centre. With every band fed from both ends, the worst drop is 0.75% at the 100 MHz grade's charges (run ir-2) and 0.68% at 80 MHz (run ir-3), both estimates on the 80 MHz workload (*Supply joins into the SRAM rings*).

The straps are 1.6 um wide and centred at 9.66 + 14.72k um, midway between reserved tracks, with the two nets alternating. For drop analysis the block is fed where chip met5 straps, assumed horizontal at a 200 um pitch from y = 100 um, cross the met4 straps, and sign-off takes these crossings as its feed points. Each macro is charged 3 mW (512x32) or 2 mW (256x32). Each rail may drop 3% of its supply. In the four-slice chip this budget is the block's share, and the chip grid's drop adds to it.

Manufacturability rules
-----------------------

The product yield rules are applied by the flow's own scripts to run-time copies of the kit's views, and only tighten them.

* Every fourth met4 track outside the macros, in a pattern fixed from the die origin, is reserved for the chip's timing and test routes. It carries a routing blockage, and straps, pins and vias keep off it. The blockages stop 1.0 um outside each macro edge that has met4 pins, so that a pin under a reserved track can escape by a short met4 jog in the strip at the macro edge. The plan's first figure of 0.3 um left no room for a jog's width and spacing, and the router left 86 markers at those pins. The chip's routes cannot pass over a macro, so the strip shortens each affected track by 1.0 um at a dead end. The jogs in the strips miss the statement of work's rule, which reserves the whole track outside the macros, and the compliance report lists them as a miss.
* Cells with five or more signal pins (scan flops, full adders, mux4 and the like) get one site of placement padding on each side.
* Clock nets above the leaf level are routed on met3 and met4 only.

A compliance script checks the routed block against all three rules and writes the compliance report.

RTL freeze
----------

The RTL is frozen at the commit that adds this section, after the first full pass through routing and the whole sign-off. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message, and goes through the same runs.

At freeze the routed layout of run route-5 reads 48.06% utilization in the 2,691.00 by 1,376.32 um outline (1,020,225 um2 of cells over 2,122,664 um2 of core outside the macros). Keeping the height, which the two macro rows set, an outline of 2,760.92 by 1,376.32 um (3.68 x 750 + 0.92 um wide, 69.92 um wider) gives 46.0% for the same cell area. This outline is fixed. Routed in run route-7, it reads 46.39% (1,028,848 um2 of cells over 2,217,755 um2), since the pin buffers and ties, the taps of the new strips and the larger clock tree add about 8,600 um2 of cells.

Four paths of the frozen RTL change no output. They are bit 9 of the negated term in ``cordic_gain``, which is always 0, the port-1 clock of the loop state memory, whose read gives the same word at either clock edge, the second entry that a lane queue writes when a result arrives as its only entry is taken, which reaches only the head of an empty queue, and the parser's first-word flag while the link is held clear, which reaches only the response registers of a write that gets no response.


Power of release 1.1
--------------------

Release 1.1 lifts the RTL freeze for one purpose, to take the power of the bench workload 15% below release 1.0.2's 120.35 mW, to at most 102.2 mW. The workload runs both lanes at D = 16 with streaming on, which is the engine's busiest case (four CORDIC operations per result, and the CORDIC occupied in half of all cycles). The outline, the macro placement, the pins and their order, the supply straps and the reserved tracks stay as released, and so does every output port in every cycle in ``func`` mode. Only clock gates count as power measures, since a data enable in front of a register that is clocked every cycle saves nothing.

Release 1.0.2 draws its power as follows (run pw-1.0.2, the power breakdown of route-7). A register counts as gated when its clock pin reaches a clock gate through buffers and inverters alone, and the clock tree is every buffer and inverter on the way from a clock port to the registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - registers clocked every cycle
     - 10,174
     - 38.68
   * - registers behind a clock gate
     - 9,892
     - 2.05
   * - clock tree of ``clk``
     - 2,990
     - 25.91
   * - clock tree of ``host_clk``
     - 158
     - 0.45
   * - clock gates
     - 338
     - 0.78
   * - combinational cells
     - 54,338
     - 12.56
   * - SRAMs (Liberty 23.93 mW and the fixed charge of 16 mW)
     - 6
     - 39.93
   * - total
     - 
     - 120.35

The SRAMs are read every cycle by the lanes and carry a fixed charge, so the 18.15 mW must come from the 80.4 mW of logic and its clock tree. An ungated register draws 3.8 uW on average and a gated one 0.2 uW, and the ``clk`` tree adds about 2.5 uW for every register that it clocks each cycle, since most of its power is in the leaf buffers. The ungated registers lie in these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ungated registers
     - Power (mW)
   * - each lane's phase and accumulator rings
     - 1,504
     - 5.55
   * - each lane's pipeline, flag rings and result queue
     - 1,201
     - 4.83
   * - CORDIC and gain correction
     - 1,933
     - 7.77
   * - loop arithmetic and loop registers
     - 1,025
     - 3.75
   * - engine ports and carrier loop words
     - 797
     - 2.92
   * - host interface
     - 822
     - 2.76
   * - converter and timing interfaces, frame sequencer, lane register ports
     - 187
     - 0.73

Four measures are taken, in order of gain. The gains are estimates from the figures above, with 3.8 uW and 2.5 uW of register and tree power for each register taken off the every-cycle clock, and are measured again on each layout.

.. list-table::
   :header-rows: 1

   * - Measure
     - Registers taken off the every-cycle clock
     - Estimated gain (mW)
     - Cost
   * - each lane's phase and accumulator rings become files with one entry per carrier, written in the carrier's cycle behind its own clock gate and read one cycle ahead into a register
     - 3,008
     - 14
     - 32 gates and up to 320 read registers, clocked every cycle, and a 16-way read multiplexer for each tap (about 3 mW together)
   * - the CORDIC's 16 iterations and the gain correction are clocked by occupancy, each stage's data registers gated by the valid bit of the operation entering the stage
     - 1,933 (in half of all cycles)
     - 5
     - 20 valid bits, clocked every cycle, and one gate for each stage
   * - registers that hold data over several cycles or matter only on a valid cycle are gated in groups of at least 8 bits: the lanes' result queues, the loop arithmetic stages, the engine ports, the parser, the executor and the register map
     - about 1,000
     - 4
     - one gate for each group
   * - the clock tree is rebuilt around the new gates, each gate placed beside its registers
     - 
     - included above
     - the gates' own branches

Every new gate is an instance of ``clock_gate`` with ``scan_en`` on its test pin, so that every register shifts in ``shift`` mode. Valid and state bits stay ungated and keep their resets. A gated register whose value leaves its module is qualified there by the valid bit of its own stage (it reads 0 outside its valid cycle), or holds its release 1.0.2 value in every cycle, so that a gate held open changes no output. Where a gated register has a reset, its gate is also open while the reset is asserted. The new gates are open in these cycles:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Bits
     - Open in
   * - each lane, phase file
     - ``u_phase_file.g_entry[c].u_gate``, 16
     - 32 each
     - one cycle in 16, the edge after carrier c's address stage, where its phase is written
   * - each lane, accumulator file
     - ``u_sum_file.g_entry[c].u_gate``, 16
     - 64 each (I and Q)
     - one cycle in 16, the edge at which carrier c's window sums are written
   * - each lane, result queue
     - ``u_queue.u_entry[k].u_gate``, 4
     - 122 each
     - the push that writes entry k (one cycle in 64 at D = 16)
   * - each lane, loop enables, table write data, register answer
     - ``u_registers.u_control_gate``, ``u_table_data_gate``, ``u_answer_gate``
     - 32 each
     - a carrier control write, a host table access while the lane is stopped, a register answer and the cycle after
   * - CORDIC
     - ``u_stage_gate[k].u_clock_gate``, 20 (operand register, 16 iterations, 3 angle delays)
     - 20 to 76
     - the edge at which an operation enters stage k, about half of all cycles in the workload
   * - CORDIC gain correction, x and y
     - ``u_gain_x``, ``u_gain_y``, 4 stage gates each
     - 28 to 92
     - the edge at which an operation enters the stage
   * - shared multiplier
     - 3 stage gates (operands, partial products, product)
     - 36, 55, 36
     - the edge at which a product enters the stage
   * - loop arithmetic
     - 5 slot gates, path-phase terms, ``negative_beta``, pass sums, fit terms, ALPHA and TAU, nuller step and carrier words
     - 8 to 160
     - one slot in five for each slot gate and the fit terms, two slots in five for the path-phase terms and ``negative_beta``, slots 2 and 3 of a contributing result for the pass sums, a write of ALPHA or TAU and each fit update, slot 1 or 2 of a live result for the step and carrier words
   * - engine memory ports and answers
     - 11 gates on the state, history and telemetry ports and the register answer
     - 9 to 64
     - a cycle with an access to that port, the cycle after a read for its read data, a host register access for the pending request and the answer
   * - parser
     - header, address, check and item gates
     - 24, 12, 10, 69
     - a header word taken, the decode cycle and each item, a check cycle, the cycle an item is formed
   * - executor
     - result and request gates
     - 32, 18
     - a local access issued or a port access acknowledged, the first access of a request
   * - register map
     - NULLER, PHASE and DELAY words, dropped-header count
     - 32, 32, 32, 16
     - a host write to the register, a dropped header word below saturation
   * - response queue
     - ``g_queue_entry[k].u_gate``, 8
     - 28 each
     - a descriptor pushed into entry k
   * - converter and timing interfaces
     - frame sample, reference phase
     - 16 each
     - the frame start of a strobe

Release 1.1 synthesizes to 68,150 cells, of which 20,469 are registers and 17,589 of those sit behind a clock gate, against 66,134 and 20,066 for release 1.0.2. In the same outline its routed layout (route-9b) reads 48.06% utilization (1,065,776 um2 of cells over 2,217,755 um2 of core outside the macros; route-8f 48.02%), against the plan's 46% and release 1.0.2's 46.39%. The workload draws 91.07 mW (runs rec-1.1 on route-8f and full-13 on route-9b), 29.28 mW below release 1.0.2. Registers clocked every cycle fell from 38.68 to 11.40 mW and the ``clk`` tree from 25.91 to 17.26 mW, while gated registers, clock gates and logic rose by 6.45 mW together.

Clock tree of release 1.2
-------------------------

Release 1.2 designs the top of the ``clk`` tree from the floorplan and the placed sinks and leaves only the trees inside each region to the builder. The RTL, the synthesized netlist, the outline, the macro placement, the pins and their order, the supply straps, the reserved tracks and the LEF abstract stay as released, and every output port in every cycle stays equal to release 1.1's.

Release 1.1's tree was the builder's from the south pin, 12 to 15 cells deep. Its registers arrive 3.129 to 3.436 ns after the clock edge at the slow corner (mean 3.307 ns, spread 0.307 ns), and the routed arrival of every register is up to 0.275 ns later than the builder's placement estimate (clock report of route-9b, rebuilt in run full-15).

.. list-table::
   :header-rows: 1

   * - Cells from the pin
     - Registers
     - Estimated mean (ns)
     - Routed mean (ns)
     - Routed minus estimated, min / mean / max (ns)
   * - 12
     - 966
     - 3.171
     - 3.311
     - +0.043 / +0.140 / +0.275
   * - 13
     - 10,326
     - 3.171
     - 3.304
     - -0.018 / +0.133 / +0.267
   * - 14
     - 8,313
     - 3.188
     - 3.310
     - -0.016 / +0.122 / +0.265
   * - 15
     - 6
     - 3.227
     - 3.271
     - +0.044

Regions
~~~~~~~

The logic lies in a cross between the macros: the channel between the two macro rows (y = 442.40 to 932.30 um, the top of the south row to the bottom of the telemetry macro), and the north and south gaps between the inner macros of each row (x = 1,261.53 to 2,041.95 um). These three zones are found from the macros' placed boxes. Every placed ``clk`` register lies in one of them. The 19,611 registers and the 12 SRAM clock pins are split into 24 tap regions of 731 to 944 registers. Each zone is halved along its longer side until no region is expected to hold more than 1,200 sinks, which gives 16 regions in the channel (eight columns of two) and four in each gap. Each cut lies at the median of the registers between its halves, within a quarter of the box of the middle, and no region reaches across a macro row. The region table of each layout lists the regions' boxes, sink counts and tap points.

Each clock gate gets a copy for every cluster of its registers inside a region, of at most 64 registers and 400 um of half perimeter (778 gates from 429). A region that holds fewer than 8 of a gate's registers gives them to the gate's nearest cluster, so 745 registers take their clock from a neighbouring region. A gate drives its cluster directly where the load is under 0.02 pF, and otherwise through clkbuf_16 cells, one for each share of about 0.075 pF, since a gate's own output holds the 150 ps clock slew limit at the typical corner only below about 0.04 pF. The builder builds no tree behind a ``clk`` gate: on such small nets it placed one inverter at each register (trial cts-9g).

The port-1 clock pins of hist0, hist1, table0 and table1 carry no read, since each of these ports has its chip select tied off. Each is fed by a clkbuf_16 at the edge of the nearest channel region, through the side strip, and is left out of the balancing. The port-1 pins of the state and telemetry memories carry timed reads and are ordinary sinks of the south0 and north1 regions.

Top tree
~~~~~~~~

The trunk starts with a clkinv_16 at the ``clk`` pin (x = 1,669.34 um) and runs north on met4 through the south gap to the centre of the cross (1,651.74, 687.35 um). From there one branch goes to each zone. In the channel the tree follows the halving as an H-tree: 271 um west to the channel's centre, then branches of 687 and 344 um, and last a node with four branches of 294 um to the taps. In each gap, two repeaters on the 464 um branch from the centre bring the path to the same count, and the gap's centre feeds its four taps directly (305 um). Every node holds one inverter for each branch that leaves it, so every path from the pin to a tap cell passes exactly five inverters, and the tap cell, a sixth, drives the region. No cell is smaller than size 4. The cells are placed by coordinates computed from the floorplan and the regions and then held, and the top nets keep the default width and spacing on met3 and met4.

The top tree is timed alone, before any leaf tree is built, with placement estimates at the slow corner. Its budget from the pin to a tap cell's input is 1.5 ns. The taps' inputs arrive 1.170 to 1.421 ns after the edge.

Leaf trees and balancing
~~~~~~~~~~~~~~~~~~~~~~~~

The builder builds one tree for each tap net, in which each gate counts as a sink with the delay behind it, and ``host_clk``'s tree stays local to the north gap as before. The regions' leaf trees then differ by up to 0.4 ns. Each region's leaf latency (mean register latency minus its tap's arrival) is read on the built trees, and the top cells are sized one step at a time, first so that the latest region comes in as far as its own path allows, then so that every other tap arrives at that region's mean minus its own leaf latency. On the routed layout the clock tree ECO repeats this balancing on the extracted wires, after its step on the latest register's path.

Budgets
~~~~~~~

At the slow corner the latest ``clk`` register must arrive within 3.20 ns (3.5 ns is the limit of the statement of work), all registers within 0.30 ns of each other, and the registers on port paths within 0.25 ns of the mean. The routed arrival of each register should lie within 0.1 ns of the placement estimate that the tree was built on.

A smaller insertion delay L moves the port budgets that count from the tree. A converter input path has 0.525 + L - t_setup, which shrinks by as much as L falls, and a converter output path 7.525 - L, which grows by as much. Registers of different regions see each other's offset as skew on their paths, so hold between regions is read at the fast corner on every layout. The SRAM clock pins are sinks of their regions, and a read's data, launched at the macro pin's arrival after the falling edge, is captured at the registers' own arrival within the spread.

Route-10 meets these as follows (run full-17, slow corner unless named).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target or limit
     - Release 1.1 (route-9b)
     - Release 1.2 (route-10)
   * - latest ``clk`` register
     - 3.20 ns
     - 3.436 ns
     - 3.001 ns
   * - spread of the ``clk`` registers
     - 0.30 ns
     - 0.307 ns
     - 0.343 ns
   * - port registers from the mean
     - 0.25 ns
     - 0.078 ns
     - 0.145 ns
   * - routed minus estimated, every register
     - within 0.1 ns
     - -0.018 to +0.275 ns
     - +0.004 to +0.276 ns
   * - pin to tap inputs, top tree alone
     - 1.5 ns
     -
     - 1.170 to 1.421 ns
   * - pin to tap outputs, routed
     -
     -
     - 1.614 to 1.980 ns
   * - sign-off's ``clk`` latency
     -
     - 3.354 ns
     - 2.876 ns
   * - converter input setup, worst (``cnv_adc_valid``)
     - 0 ns
     - +1.67 ns
     - +1.13 ns
   * - converter input hold, worst
     - 0 ns
     - +0.96 ns
     - +1.41 ns
   * - converter output setup, worst
     - 0 ns
     -
     - +3.15 ns
   * - hold, fast corner
     - 0 ns
     - +0.049 ns
     - +0.061 ns
   * - SRAM clock pins
     -
     - 3.011 to 3.331 ns
     - 2.653 to 2.962 ns

The spread and the routed arrival against the estimate miss their targets. The regions' means lie 0.23 ns apart, and each region spans 0.04 to 0.25 ns between the branches of different gates, and the routed arrival is later than the estimate by an amount that changes with each net's route (*Design review*, row C3, and runs/route-10.rst).

Release 1.3
-----------

Release 1.3 gives every sequence of the two resets an outcome at the host link and fixes a fault of the link's handshake that one such sequence shows. The outcomes are in *Interface of cpa_slice*, section Resets, and derived in *Integration notes*, section Resets. The fix was made as an ECO on route-10, so that release 1.2's RTL, scripts and layout stayed as they were and were rebuilt unchanged. The ECO's changes have since been folded into the source, and the handshake below is the one in ``rtl/``.

Handshake
~~~~~~~~~

Release 1.2's handshake let a side in ``wait`` ignore its own reset. After a long core reset, a short host reset while the host side waited left the host side to go on to ``run`` while the core side stopped on that reset and stayed in ``clear``. ``host_rx_ready`` rose, a request was taken with both resets high, the link flushed again and the request was answered with status ``0x00000005`` (*Design review*, row S1). In release 1.3 a side in ``wait`` goes back to ``clear`` on its own reset, or when it sees the other side in ``stop``, which the other side enters only when it leaves ``run`` for a reset. Every other transition is release 1.2's, so a reset asserted while the link runs returns exactly as before, and the lockstep comparison with release 1.0.2 on release 1.2's twelve bench runs was equal (run full-20).

A core reset asserted while an earlier reset's flush is still in progress can cost more rounds of the handshake, since the host side acts on the core side's state two host edges late and can reach ``run`` on a ``wait`` that the core side has already left. The deadline of such a reset is given in *Interface of cpa_slice*, section Resets.

ECO
~~~

The changed RTL, testbench, model and bench scenarios were kept as an ordered series of patches, which the build applied with no fuzz to a copy of the sources. The copy was synthesized with the base's script and settings, and the equivalence checker proved that only the four handshake state registers changed their next state. The two netlists differed at exactly those registers, and were equal once their data pins were cut. A script on route-10's routed database then copied the fan-in cones of those registers from the new netlist. Each cone cell that already existed in the layout on the same signals was reused, the scan flops stayed and only their data pins were moved to the new cones, the gates left without a load were removed, the new cells were placed with every other cell locked, and only the changed nets were routed. Fill, antenna repair, the GDS and the hand-off views followed as in the base flow.

The ECO added 35 cells (32 of the cones, one slew buffer and two hold buffers on the new nets), removed 10, and moved or resized none, and the router rewired 155 nets. The scan chains, the clock tree and every other placed cell stayed as route-10 has them.

The ECO had its own sign-off configuration with the block's limits. Its ``[frozen]`` table started from route-10's DEF and kept ports, pins, pin order, outline, placement and clock tree, with the removed gates listed. Its targets, beside every limit of the block, were the latest ``clk`` register and hold at the fast corner within 10 ps of route-10's (3.001 ns and +0.061 ns) and the workload's power within 0.1 mW of 91.23 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Route-10
     - Route-10 with the ECO
   * - latest ``clk`` register, slow corner
     - within 10 ps of route-10
     - 3.001 ns
     - 3.003 ns
   * - hold, fast corner
     - within 10 ps of route-10
     - +0.061 ns
     - +0.062 ns
   * - setup, slow corner
     - 0 ns
     - +0.763 ns
     - +0.763 ns
   * - power of the workload
     - within 0.1 mW of 91.23 mW
     - 91.233 mW
     - 91.236 mW
   * - cells added, removed, moved
     - frozen except the removed gates
     -
     - 35, 10, 0

The figures of route-10 come from run full-19 and those of the ECO from run full-20.

The series was later folded into ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` (commit db3402e), and the vectors that the folded model writes are byte-equal to the locked ones. The patches, the ECO stage and its sign-off configuration were removed then, together with the separate run of ``count_borrow``, whose cases run inside ``packets``. Route-10 with the ECO, as signed off, is built by ``make signoff`` at commit 67261e4.

Release 2.0
-----------

Release 2.0 adds a 100 MHz speed grade for converters at 6.25 MS/s, on the same layout as the 80 MHz block. The grade's constraints (``constraints/func_100mhz.sdc`` and ``shift_100mhz.sdc``) put ``clk`` at 10 ns, the converter ports at 6.5 ns (65% of the period), and every crossing and reset bound at 10 ns, with the timing unit's 5.6 ns, the host link's 8 ns and the uncertainties as at 80 MHz. At the slow corner the period leaves about 8.2 ns of logic per stage.

The RTL is release 1.3's. Synthesized and placed against the grade's constraints, no path failed (*Path list at 10 ns*), so no stage was restructured, and the outputs at every port in every cycle are release 1.3's by construction. The layout is built against the grade's constraints on route-10's floorplan, macros, pins and reserved tracks. Two layout changes came with it: each SRAM ring is joined to the straps at all four corners (section Power grid), and each output's port buffer is fixed on the free site nearest its pin, kept free by a placement blockage until the tree is built, so that the Liberty model's clock-to-output arcs are not early.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit at 100 MHz
     - 100 MHz
     - 80 MHz
   * - setup slack, both modes, ss, tt and ff
     - 0 ns
     - +0.560 ns
     - +1.473 ns
   * - hold slack, ff
     - 0 ns
     - +0.065 ns
     - +0.065 ns
   * - workload power
     - 127.7 mW (102.2 mW at 80 MHz)
     - 116.21 mW
     - 92.76 mW
   * - ``clk`` port registers from the mean
     - 0.20 ns
     - 0.139 ns
     - 0.139 ns
   * - static drop, worse rail
     - 3%
     - 0.85%
     - 0.68%

The sign-off figures come from the release runs rel-2.0-100 and rel-2.0-80 on route-13 at commit 95a3f64, equal to those of the clean build full-22, and the port registers from its clock report. The grade's bench runs at a core period of 9.95 ns on its own vectors, so that the phase between the two clocks walks by 0.1 ns in every host cycle. At that ratio the flush term of the reset deadlines is longer (*Interface of cpa_slice*, section Resets).

Release 2.1
-----------

Release 2.1 mends three faults of release 2.0's RTL, each departing from the interface under legal input. The executor waits while a host write of ``CARRIER`` or of the set phase waits at the engine's memory port, so that no later access overwrites or drops it (*Interface of cpa_slice*, Host link, gives the gaps that follow). Each result carries its closing slot counted from ``A`` modulo 256, and the engine takes the oldest, so a restart of ``w`` no longer lets a newer result go first. Each lane's queue holds four results, which a search over every legal input shows to be enough for two lanes at every D (*Interface of cpa_slice*, Decimation and results). The cells grow by 275 to 72,957, of which 526 more are registers.

The layout, route-14, is release 2.0's flow run again on the new netlist, with the floorplan, macros, pins, reserved tracks, supply joins, port buffers and ``clk`` tree built as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit at 100 MHz
     - 100 MHz
     - 80 MHz
   * - setup slack, both modes, ss, tt and ff
     - 0 ns
     - +0.627 ns
     - +1.885 ns
   * - hold slack, ff
     - 0 ns
     - +0.027 ns
     - +0.027 ns
   * - workload power
     - 127.7 mW (102.2 mW at 80 MHz)
     - 116.98 mW
     - 93.40 mW
   * - ``clk`` port registers from the mean
     - 0.20 ns
     - 0.161 ns
     - 0.161 ns
   * - static drop, worse rail
     - 3%
     - 0.85%
     - 0.68%

The figures come from the clean build full-23 on route-14 at commit 71fb69f, and the port registers from its clock report.

Release 2.2
-----------

Release 2.2 mends the loss of results with three lanes. At D = 16, strobe restarts that recur close about nine results of the three lanes in every 32 edges against 6.4 takes, and every result beyond one per frame and lane is partial. With three lanes the engine therefore takes a flagged result of a carrier other than 15 together with the oldest such result at the head of another lane (*Interface of cpa_slice*, Decimation and results). The second result of the pair needs only rotation A, issued in the CORDIC slot that the four operations of a result leave free, and its ``theta``, read in place of word 1, which a flagged first result does not use (*Correction loops of cpa_slice*, Timing). The pair logic is generated only for three lanes, so the built configuration's netlist and route-14 are those of release 2.1, and the figures of release 2.1 stand.
