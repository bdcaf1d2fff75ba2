Design review
=============

The plan of the slice was reviewed against the statement of work before design work started, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second reading of the plan added the cases R1 to R6. Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run or flow run that must show the fix holding. Bench runs are named after their scenario in tests/cases. The state column says what the latest landed run shows.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - O1
     - At D = 16, carrier 15 of a pass closes one cycle before carrier 0 of the next. With one hand-off register per lane and one result taken every few cycles, one result a pass is lost.
     - serious
     - Each lane passes results through a two-entry queue served oldest first, and each entry carries its own reference phase.
     - bench ``d16_all``
     - passes (bench ``d16_all``)
   * - O2
     - With all loops on, the phase loop drove the rotated residual's phase, so the nuller step always pointed one way and N ran to its limit. Once nulled, the residual's phase is noise and the nuller diverges.
     - serious
     - The nuller rotates the residual by the nuller path phase alone. The carrier phase is measured on the carrier current referred to the nuller, which the nuller never cancels. Every loop holds below an amplitude floor.
     - bench ``workload``, model self-test
     - passes (bench ``workload``, model self-test)
   * - O3
     - The phase and delay loops integrated the same error, and with gains that are each stable alone the pair diverged.
     - serious
     - The loops use different errors. The delay loop fits the path phase error from the response history once per pass. The gains' stable ranges are given in *Correction loops of cpa_slice*.
     - bench ``delay_step``, model self-test
     - passes (bench ``delay_step``, model self-test)
   * - O4
     - At D = 16 a long read response delays a full telemetry frame while the engine starts to refill its half.
     - serious
     - Reads are at most 32 words. A frame whose half is still unsent when needed is dropped whole and counted.
     - bench ``stream_stress``
     - passes (bench ``stream_stress``)
   * - O5
     - Results of the next pass entered the engine before the delay update from the last carrier landed, so their errors were absorbed twice.
     - minor
     - Every result carries the loop parameters it was computed with, and the error is corrected for any change since.
     - bench ``delay_step``
     - passes (bench ``delay_step``)
   * - O6
     - The ADC register was reloaded while the last slots of a frame still needed the old sample, and the reference phase was overwritten before the result reached the engine.
     - minor
     - The sample moves into a frame register for all 16 slots, and each result carries the reference phase of its closing frame.
     - every bench run (bit-exact DAC words and telemetry)
     - passes (all eleven bench runs)
   * - O7
     - A host read of a lane table had no free port while the lane runs.
     - minor
     - Table accesses are carried out only while the lane is stopped, and refused otherwise.
     - bench ``table_freq``
     - passes (bench ``table_freq``)
   * - O8
     - A frequency write in mid-window left part of the window at the old path phase, which the loops absorbed.
     - minor
     - A frequency write marks the window as disturbed, and disturbed results stay out of the loops and the history.
     - bench ``table_freq``
     - passes (bench ``table_freq``)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - A strobe at cycle 9 of a frame restarted the slot count while the rings kept moving, pairing one carrier's phase with another's registers.
     - serious
     - Carrier identity follows the ring position. A strobe restart only moves the frame boundary for the lane sums, the sample register and the DAC word.
     - bench ``strobes``
     - passes (bench ``strobes``)
   * - L2
     - As O1, from the loss of a queued result.
     - serious
     - As O1.
     - bench ``d16_all``
     - passes (bench ``d16_all``)
   * - L3
     - A core reset in mid-write flushed the FIFOs and parser, and the host's remaining words were parsed as headers. A host reset left the core-side parser mid-packet.
     - serious
     - Every header gives the count of words that follow. A host-side word counter, reset only by the host reset, discards the rest of a cut request and pads a cut response. Either reset also resets the core-side parser, response generator and streamer.
     - bench ``core_reset``, ``host_reset``
     - passes (bench ``core_reset``, ``host_reset``)
   * - L4
     - The host cleared a nuller enable and wrote N while a result of that carrier was in the engine, and the engine's late write overwrote the host value.
     - serious
     - The engine's update reaches the lane as an increment, added only if the nuller loop is enabled in that cycle. Host writes of N are refused while it is enabled.
     - bench ``loop_writes``
     - passes (bench ``loop_writes``)
   * - L5
     - As O2.
     - serious
     - As O2.
     - bench ``workload``
     - passes (bench ``workload``)
   * - L6
     - After a change of D the staggered windows restart short, and after a phase clear about two frames return with the old phase.
     - minor
     - The first window of each carrier after a change of D, a phase clear, a strobe restart, a lane start or a reset is marked partial and kept out of the loops and the history.
     - bench ``phase_decim``
     - passes (bench ``phase_decim``)

Budgets and layout
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - B1
     - The SRAM supply rings are fenced by obstructions that leave only via4 from met5 open, so a met3 stub from the block grid breaks the router's rules and the macros do not reach the grid.
     - serious
     - Corner stubs into the rings, with a run-time LEF copy whose obstruction is opened only where a stub enters. DRC and LVS on the merged GDS judge the stubs.
     - floorplan run with the grid, then routing, DRC and LVS
     - grid, macros, drc and lvs pass in sign-off run full-5
   * - B2
     - With every fourth met4 track reserved, 12 to 24 of each macro's 75 met4 pins lie under a reserved track and have no exit.
     - serious
     - The reserved-track blockages stop short of macro edges with met4 pins, so a caught pin escapes by a met4 jog. Macro x positions minimize caught pins. The plan's 0.3 um stop left 86 router markers at caught pins, because a jog needs its width and spacing, and the stop is now 1.0 um. The chip's routes end at a macro, so the strip only shortens a dead end.
     - routing run route-1 (94 markers at 0.3 um, none at 1.0 um), compliance report
     - met on the routed layout, where the jogs are a listed miss of the statement of work's track rule (121 shapes in the strips of route-13, run comply-1)
   * - B3
     - The Liberty's 0.04 ns limit on SRAM address and mask pins is met by no cell, so the electrical check fails and repair stops.
     - serious
     - The SDC sets 0.1 ns on those pins, the flow repairs against a Liberty copy without the figure, and the pins are listed as macro pins with the reason.
     - sign-off electrical check
     - met in sign-off run full-5: no pin over 0.1 ns on route-7, where every driven pin has a buffer at the pin and every tied pin its own tie, on rows that the floorplan leaves along each such edge (run record route-7)
   * - B4
     - The outline sized from the synthesized area at 46% would read about 60% once scan, taps, tree and repair are in.
     - serious
     - Utilization is measured on the routed design and the outline is fixed at RTL freeze from the routed first full pass.
     - utilization script on every placed and routed run
     - 46.39% on the routed layout of run route-7 at the frozen outline of 2,760.92 by 1,376.32 um (48.06% on route-5 in the earlier outline)
   * - B5
     - With the core at the die origin, macro pin edges fell on global-route tile positions that overflowed, and port-1 tie-offs on flush edges could not be reached.
     - serious
     - The core is inset at least 5 um and each macro's pin edge lies 0.8 um above a multiple of 6.9 um.
     - floorplan check, global route overflow
     - no overflow beyond the router reserve and no router marker (route-3, route-7); since route-7 the corner macros stand clear of the core edges, so the tie-offs sit on rows beside their pins
   * - B6
     - With 5 loop-state words per carrier on one read port, the engine needs 5 cycles a result, not 4.
     - minor
     - The engine takes a result at most every 5 cycles, and host reads of the loop state get a slot of their own.
     - bench ``d16_all``
     - passes (bench ``d16_all``)
   * - B7
     - A 2,100 um width is not a multiple of 3.68 um, so a mirrored copy puts its met4 tracks off the chip's reserved pattern.
     - minor
     - The width is 3.68n + 0.92 um, and the integration notes say how copies may be placed.
     - floorplan check
     - passes (floorplan check, width 2,760.92 um = 3.68 x 750 + 0.92; four-copy trial with a mirrored copy on route-7)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - No reset clears an SRAM. A loop-state correlation sum that disagrees with its history entries at power-up, or after a core reset between the two writes, keeps a permanent offset in the delay loop's error.
     - serious
     - After every core reset the engine clears the loop state and every history bank before it takes a result or serves a host read of them.
     - gate-level simulation from random memory contents, bench ``core_reset``
     - passes (bench ``core_reset``, every run from random starts)
   * - R2
     - A reset of one clock domain alone disturbs the other: a lane register can store a mixed word, a transfer can be half seen, and a FIFO emptied by one side can offer a stale word to the other.
     - serious
     - The assertion is synchronized into the other domain, that domain stops its handshakes and register writes on its own clock at a word boundary, and the pointers of both FIFO halves are cleared only after it acknowledges.
     - bench ``core_reset``, ``host_reset``, crossings check
     - passes (bench ``core_reset``, ``host_reset``; crossings in sign-off run full-5)
   * - R3
     - A host write of C is lost when the carrier phase loop is switched off while a result is in flight, and a carrier never starts when the loop holds below its floor.
     - serious
     - Every host write sets the set amplitude. The engine writes the rotated amplitude after every result, also while holding, and the lane takes it only if the loop is enabled in that cycle.
     - bench ``loop_writes``
     - passes (bench ``loop_writes``)
   * - R4
     - Requests flushed by a core reset never get a response, so a waiting host hangs or matches responses to the wrong requests.
     - serious
     - The host side counts taken and unanswered requests and answers each with a reset status after a core reset, before any new response.
     - bench ``core_reset``
     - passes (bench ``core_reset``)
   * - R5
     - A telemetry half whose header has gone out can be needed again by the engine while the host stalls, and the engine and streamer may disagree about dropping it.
     - serious
     - A half whose packet has started is kept until the host has taken its last word, and the new pass's frame is dropped whole and counted.
     - bench ``stream_stress``
     - passes (bench ``stream_stress``)
   * - R6
     - A frequency write in the last frame of a window leaves the next window demodulating the old tone at the new frequency, unflagged.
     - serious
     - A frequency write marks the window open at the write and the carrier's next window as disturbed.
     - bench ``table_freq``
     - passes (bench ``table_freq``)

Release 1.0 reading
-------------------

A reading of release 1.0 against what a chip's host driver and a new user of the repository need added the cases T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - The interface held ``host_rx_ready`` at 0 after a reset "until the link has been flushed" and gave no time for its return. A host driver then has no time-out to wait for, and no test could fail on a late return, so the mutant that holds the host side's link reset inactive survived.
     - serious
     - *Interface of cpa_slice*, section Resets, gives a deadline for a core reset alone, a host reset alone and both together, derived in *Integration notes*, section Resets, from the synchronizer stages with one edge of uncertainty for each crossing. The flush needs nothing from the host.
     - bench return check at every reset release of every run, bench ``reset_overlap`` (36 overlapping resets at random clock phases), ``make reset-return-bad``
     - passes (run mut-3, least slack 35.5 ns for a core reset, 21.0 ns for a host reset, 23.3 ns for both); the mutant survived (weakness W3) until row T5
   * - T2
     - The interface said that ``host_rx_ready`` falls at the second or third host edge after a core reset is asserted. The synchronizer passes the reset at the second or third edge, and ``host_rx_ready`` falls one edge later.
     - minor
     - The text gives the third or fourth host edge, which the bench already allowed.
     - bench ``core_reset``
     - passes (run mut-3)
   * - T3
     - The link's valid and ready rule was not stated, and nothing checked that a word offered on ``host_tx`` stays until the host takes it.
     - serious
     - *Interface of cpa_slice*, section Host link, states the rule for both directions. Only a host reset withdraws an offered word, and a core reset leaves it in place.
     - bench transfer check at every host edge of every run, ``make tx-hold-bad``
     - passes (run mut-3)
   * - T4
     - ``make -j8 signoff`` in a clean clone started the floorplan, the DEF writer and the clock tree at once and failed within seconds, because the stage targets had no prerequisites between them.
     - moderate
     - Every stage target is a file target that names the database, scripts and views it reads, so a stage can be made alone from a clean checkout and is skipped when its inputs are older. The top-level Makefile is marked not parallel, because every tool sets its own thread count and stages side by side would multiply them, and the flow's own steps run one at a time.
     - run par-1, ``make -j8 signoff`` from a clean clone
     - passes (run par-1: the same 67 commands in the same order as a serial run, DEF byte for byte route-7's, ``SIGNOFF OPEN`` with mutants open)

Release 1.0.2 reading
---------------------

A reading of release 1.0.1's return rule against what a zero-delay testbench can show added the cases T5 to T8. The nominal return edge was derived from the structure first and then checked at every reset release of every bench run; in none of the 120 returns of the twelve runs did the design and the derived edge disagree. T7 and T8 are faults that the derivation found in the project's own checking.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - T5
     - The interface gave the return of ``host_rx_ready`` after a reset only as a deadline for silicon, which counts an edge of uncertainty at each crossing. A zero-delay simulation never takes that edge, so the bench could not tell a return one host edge late from a correct one, and the mutant that holds the host side's link reset inactive, one host edge late after brief overlapping resets, survived four rounds of tests (weakness W3).
     - serious
     - *Interface of cpa_slice*, section Resets, gives the nominal return edge for every case, with the number of host edges by which silicon may be later, and *Integration notes*, section Resets, derives it. The bench checks each return to the edge, and run ``reset_overlap`` gained 40 brief overlaps (the first reset released 5 to 25 ns after both were asserted, the other within 80 ns, a read presented before the return) and 24 resets of one side alone.
     - bench exact return check at every reset release of every run, ``make reset-edge-bad``
     - passes (runs full-11 and rel-1.0.2: 120 of 120 returns on their nominal edge); the survivor is caught in ``reset_overlap``, 26 of 30 mutants
   * - T6
     - Weakness W7: a design one host cycle slower than this one passed every deadline, since the bad case had to add two stages behind the host reset synchronizer before the bench failed.
     - moderate
     - The exact check fails on one more stage (one host edge late) and on the core reset synchronizer cut to one stage (one edge early), as well as on two more stages.
     - ``make reset-edge-bad``: ``reset-edge-stage-bad``, ``reset-edge-early-bad``, ``reset-edge-late-bad``
     - passes (each bad case fails the check)
   * - T7
     - The bench took a return of ``host_rx_ready`` at the first host edge after the release at which it was 1. After a core reset alone shorter than about 40 ns, ``host_rx_ready`` had not yet fallen there, since the fall takes three host edges, and the bench would have judged a return that had not happened. No run had such a reset before this reading.
     - moderate
     - A return counts only after ``host_rx_ready`` was seen at 0 in the same reset.
     - bench ``reset_overlap`` (core resets alone of 14 to 160 ns)
     - passes
   * - T8
     - The reference model held ``host_rx_ready`` at 0 from the first ``clk`` edge of a core reset alone, where the interface lets it stay high for three or four host edges, and it placed a read presented during brief overlapping resets in no frame, since its return window was wider than a frame. The derivation also found that the step table of *Integration notes*, section Resets, counts 11 ``clk`` periods where the structure gives 10 for the core side's stop with an engine read in flight.
     - minor
     - The model starts a core reset's quiet window at the fifth host edge and takes the nominal return edge for overlapping resets. The step count stays in the deadline, which thus holds one ``clk`` period in hand, and the integration notes say so.
     - ``make check-vectors`` (the other eleven scenarios give the same vectors as before), bench ``reset_overlap``
     - passes

Release 1.1 reading
-------------------

Release 1.1 gates the clocks of registers that the workload loads in few cycles, to take the workload's power 15% below release 1.0.2's. A reading of that plan against the mutant check, the power breakdown of release 1.0.2 and the lanes' rings added the cases P1 to P7.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - A mutant that holds a new clock gate open changes no output. If the prover leaves it undecided it survives, and the main draw has no margin (26 of 30 against a bar of 26).
     - serious
     - Each gated register is read only where the ungated valid bit of its own stage qualifies it, within the same module, so that the prover can show such a mutant harmless and replace it.
     - mutant runs on the first complete RTL of the change and at sign-off
     - passes (runs m3 and rec-1.1: 26 of 30 and 19 of 20; no mutant holding a new gate open was drawn)
   * - P2
     - A 15% cut needs 18.05 mW. The rings and the CORDIC alone give at most about 14 mW at D = 16, so a plan of those two misses.
     - serious
     - All four measures are taken (lane files, CORDIC by occupancy, grouped gates, the tree rebuilt around the gates), and the target is a goal on ``power_mw`` that fails when missed.
     - power breakdown of each layout, goal ``power_mw`` at most 102.2 mW
     - passes (run rec-1.1: 91.07 mW, 24.3% below release 1.0.2)
   * - P3
     - A phase clear written only to the entry of the current carrier would leave 15 of 16 carriers unclear.
     - moderate
     - The clear acts where the carrier's phase is read, in that carrier's cycle of the cleared frame, as the ring did, so every carrier is cleared in the frame of the strobe.
     - bench ``phase_decim`` on the RTL and both netlists, lockstep comparison
     - passes (run rec-1.1 bench and gate-level runs, ``make lockstep``)
   * - P4
     - A CORDIC valid bit behind its own stage's gate repeats or drops operations.
     - moderate
     - Valid bits are ungated and reset, and each stage's data registers are gated by the valid bit of the operation entering that stage.
     - bench ``workload`` and ``d16_all``, lockstep comparison
     - passes (run rec-1.1 bench and gate-level runs, ``make lockstep``)
   * - P5
     - Nothing compared release 1.1 with release 1.0.2 at every port in every cycle, since the bench compares words only where they are valid. In ``shift`` mode the chains change.
     - moderate
     - A lockstep simulation runs both RTL versions on the inputs of all twelve bench runs and compares every output port at every edge of both clocks. The integration notes give the new chains and say that scan patterns of release 1.0.2 no longer apply.
     - ``make lockstep``, ``make lockstep-bad``, *Integration notes*, section Test
     - passes (12 of 12 runs with no difference; the bad case changes ``host_tx_data`` while no word is offered and fails)
   * - P6
     - A data enable in front of an ungated register saves nothing, though it reads as a power measure.
     - minor
     - Only clock gates count as measures, and the breakdown counts gated and ungated registers by unit from the routed netlist.
     - ``make power-breakdown``
     - passes (runs pw-1.0.2 and rec-1.1: 10,174 and 2,880 registers clocked every cycle)
   * - P7
     - The lane files add about 128 registers per lane, and the scan chains grow.
     - minor
     - The chains are stitched again by location and their lengths are stated.
     - scan shift check
     - passes (route-8f: chains of 2,801 or 2,802 and 858 flops, every bit shifted)

Release 1.2 reading
-------------------

Release 1.2 designs the top of the ``clk`` tree (*Specification of cpa_slice*, section Clock tree of release 1.2). A reading of the first plan for it against route-9b's tree and the builder trials cts-6 to cts-8 added the cases C1 to C5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - Six clkbuf_16 stages from the pin to a tap cost about 2.3 ns at the slow corner, and with the tap cell and the leaf levels below a large gate the latest register lands at 3.6 to 4.0 ns, over the limit.
     - serious
     - One inverter for each branch, clkinv_16 or clkinv_8 by load, an even count on every path (six), and a budget of 1.5 ns from the pin to the tap inputs, read on the top tree alone before any leaf tree is built.
     - the tree stage's reading of the top tree, and the clock report's latest register
     - passes (route-10: tap inputs 1.170 to 1.421 ns on the top alone, latest register 3.001 ns)
   * - C2
     - Every net against the clock-layer rule in run cts-7 lay above the leaf level, so a wider rule on the top nets fails compliance.
     - serious
     - The top nets keep the default width and spacing and are held to met3 and met4 like every net above the leaf level. They are routed with the rest of the design, not ahead of the leaf trees.
     - compliance report on every layout
     - passes for the rule (route-10: 0 nets off the clock layers); routing the top nets first is not done
   * - C3
     - Equal taps leave the regions 0.37 to 0.47 ns apart (a small gate against a 537-register gate), enough to put the converter port registers outside the 0.25 ns skew limit and hold at the fast corner into repair.
     - serious
     - Each gate is copied for each cluster of its registers in a region, and each tap gets the latest region's mean less its own leaf latency, by sizing the top cells on the built trees and again on the routed layout.
     - clock report: spread, port registers, regions
     - port registers pass (route-10: 0.145 ns from the mean); the spread target of 0.30 ns is missed (0.343 ns)
   * - C4
     - Banning every cell below size 4 everywhere (cts-8d) cost 0.58 ns.
     - moderate
     - No cell below size 4 in the top tree only, and the builder's cell list unchanged in the leaf trees. No one-region trial with a ban was run, since no ban was proposed.
     - clock report: top tree cells
     - passes (route-10: top cells clkinv_4 to clkinv_16)
   * - C5
     - The corner macros' port-1 clock pins lie about 450 um outside the channel, 20,084 sinks need at least 17 regions, and the channel is 496.8 um high.
     - moderate
     - 24 regions of 731 to 944 registers; each corner macro's port-1 pin, whose port has its chip select tied off, is fed by a clkbuf_16 from the nearest region and left out of the balancing.
     - clock report by region, sign-off timing
     - passes (route-10: no register under no tap, every region clocks registers)

Release 1.3 reading
-------------------

Release 1.3 gives every reset sequence of the host link an outcome (*Interface of cpa_slice*, section Resets) and fixes the handshake as an ECO on route-10 (*Specification of cpa_slice*, section Release 1.3). A reading of its plan against the link's RTL, the model and the testbench added the cases S1 to S5. S1 and S2 were traced by hand through the handshake, the synchronizers and the reset cells' figures before any run. The ECO of row S4 was later folded into the source (*Specification of cpa_slice*, section Release 1.3), so its patches, stage and sign-off configuration no longer exist.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - After a long core reset (``rst_n`` released at 1,017 ns), ``host_rst_n`` is low from 1,089.5 to 1,097 ns. The host side is in ``wait``, which ignores its own reset, and goes to ``run`` at 1,123 ns, while the core side sees the host reset, stops at 1,125 ns and stays in ``clear``. ``host_rx_ready`` is 1 at 1,143 ns, a read of ``ID`` is taken with both resets high, the link flushes again and the read is answered with status ``0x00000005``.
     - serious
     - A side in ``wait`` goes back to ``clear`` on its own reset or when it sees the other side in ``stop``. The return terms are derived from the fixed handshake, and the interface states that ``host_rx_ready`` rises once after the last release and that status 5 answers only requests taken before a core reset.
     - bench run of the sequence from random starts, failing on release 1.2's handshake; the reset runs' single-rise and status checks
     - passes (run rf-1: the S1 sequence fails release 1.2's handshake from six starts, with status 5 on the read, and passes the fixed one; ``make eco-bench-bad`` fails release 1.2's handshake)
   * - S2
     - With ``rst_n`` released at 1,005.000 ns, ``host_rst_n`` falling at 1,004.995 ns (a 5 ps overlap) resets the link and returns by 1,143 ns, while falling at 1,005.005 ns returns at 1,323 ns. Silicon cannot tell the two apart, since the reset pins of dfrtp_1 need 0.372 ns at the slow corner, so the overlap case can come back 123 ns after its deadline.
     - serious
     - The interface states input rules: a minimum pulse width of each reset, and a minimum overlap or gap wherever one reset changes near a change of the other. The runs draw overlaps and gaps only at or above that minimum.
     - the reset runs' draw rule, the input rules derived in the integration notes
     - passes (runs seq-1 and seq-2: 1,000 drawn sequences, none refused; ``reset-draws-bad`` refuses releases 2 ns apart)
   * - S3
     - The model refuses a reset inside a telemetry packet (about 48% of random instants at D = 16 with streaming) and a held word within 20 ns of its fetch, and the bench has only a range for F with a request open, failing in 9 of 16 frame phases. 1,000 judged sequences with traffic could only be reached by drawing those cases away.
     - serious
     - The interface gives the outcome of a cut telemetry packet and F exactly for each access kind, the model refuses nothing, and each reset run prints its refused draws.
     - model self-tests of the new cases, the reset runs' refused-draw count
     - passes (37 model self-tests; 0 refused draws in every reset run)
   * - S4
     - Fixing ``rtl/`` in place makes ``make signoff`` synthesize the base from the new RTL, so route-10 can no longer be rebuilt, and the base fails the ``rtl`` and ``equiv`` checks against a layout older than its RTL. The frozen placement check fails on every removed gate if only the new cells are excepted, and a register copied from the resynthesized netlist, which has no scan, drops out of its chain.
     - serious
     - The change is an ECO. The RTL, testbench and model changes are patches in ``eco/`` applied to a copy, the base is unchanged, a scripted stage edits route-10's routed database, and the ECO has its own sign-off configuration whose ``[frozen]`` table lists the removed gates. Scan flops are kept and only their D cones replaced.
     - the ECO configuration's sign-off (frozen, equiv, rtl and every other check), the base's sign-off rebuilding route-10
     - passes (ECO: 35 cells added, 10 removed, none moved, frozen 7 of 7; route-10 rebuilt byte for byte in runs full-19 and full-20)
   * - S5
     - The lockstep comparison takes its runs from the design description and passes only with no difference. Once the reset runs carry the new sequences and S1 is fixed, releases 1.0.2 and 1.3 differ at ``host_rx_ready``, and ``make lockstep`` fails.
     - moderate
     - The lockstep stays on release 1.2's twelve vector files, unchanged, which hold no sequence outside the old premise. The new sequences are judged by the bench alone.
     - ``make lockstep`` and its bad case, on the base and on the patched copy
     - passes (``make eco-lockstep``: 12 of 12 runs, no difference)

Release 2.0 reading
-------------------

Release 2.0 adds a 100 MHz speed grade. One new layout is signed off at 80 MHz against the specification's limits and at 100 MHz against the grade's limits, and gives the same outputs at every port in every cycle as release 1.3 for the same inputs at the same clock ratio, with the 25-cycle latency, the pins and their order, the outline, the reserved tracks and the LEF abstract unchanged. A reading of the release's plan against both limits files, release 1.3's run records and the held bench added the cases G1 to G4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - G1
     - The held bench indexes core records by ``clk`` edge and host records by host edge, and sizes a run as (E x T - 3) / 20 + 2 host edges, with E the run's end edge. At T = 10 ns it refuses ``core_reset`` (host records up to edge 45,534 in a run sized to 36,774), ``host_reset``, ``reset_overlap`` and ``stream_stress``. ``workload`` loads, but its last request, at host edge 12,651, lands at ``clk`` edge 25,302 instead of 20,242, 316 frames late, so every later word differs and no power figure comes out. The model fixed T at 12.5 ns.
     - serious
     - The model takes the core and host periods as parameters, and at 80 and 50 MHz its vectors stay byte-equal to the locked ones. It writes the grade's twelve runs before any change to the RTL. The grade's premise is equal outputs at every port in every cycle for the same inputs at the same clock ratio. The grade's vectors are not locked, so the lockstep against release 1.3's RTL runs on them as well as on the held runs.
     - the bench on the folded RTL at the grade's period before any RTL change, the lockstep on both sets of runs, the grade's power from its own workload run
     - closed for the bench: run gv-1 refused no run but failed three reset runs on the model's tied edges, and after the model's fix run gv-2 passed 16 of 16 at 9.95 ns. Lockstep of the RTL and the final netlist equal on the held and the grade's runs (run full-22); the 100 MHz release run passed (rel-2.0-100)
   * - G2
     - At exactly 10 and 20 ns every host edge falls 3 ns after a ``clk`` edge for the whole run, where 12.5 ns gives five phases. The 1,000 drawn reset sequences, the nominal-edge check and the flush term would then be judged at one phase only. The held stream margin of 3,200 ns, one pass at D = 16 and 12.5 ns, spans 1.25 passes at 10 ns.
     - moderate
     - The grade's bench and workload runs use a core period of 9.95 ns, which lies within the sign-off command's 1% of the SDC's period and moves the phase by 0.1 ns in every host cycle. The sweep of the flush term is repeated at that ratio over every phase. The looser stream margin is listed as weakness W13, and the lockstep compares the telemetry port in every cycle.
     - the grade's reset runs and flush sweep, the lockstep on the grade's runs
     - open: the flush sweep at 9.95 and 20 ns (run seq-5, 75,920 sequences over all 199 phases) found returns up to 57.5 ns after the held bench's 15 H term, in the RTL as in the model (weakness W10); the interface's term of 19 H holds for the six worst sequences by 22.5 ns (run flush-3), from the sweeps alone
   * - G3
     - The worst static drop has been 2.60% on ``vccd1`` at lane 1's table at 120.35, 91.07 and 91.23 mW alike, so it is set by the table's own fixed charge through its corner stubs and not by the block's power. At the grade's 3.75 mW for that macro it becomes about 3.25%, over the 3% limit.
     - moderate
     - More and wider joins from the straps into the macros' supply rings, judged on the 100 MHz drop map. The straps, their pitch and the supply pins stay, and the LEF abstract stays equal to release 1.0.2's throughout. A denser strap grid would not help, because each 1.6 um strap already covers the three free met4 tracks of its gap, and a halved pitch would leave 6 of 16 tracks free instead of 9 and change the supply pins.
     - drop analysis of both configurations, LEF abstract comparison
     - closed in the drop analysis: 2.86% on route-10 at the grade's charges (run ir-1), 0.75% and 0.68% with joins at all four corners of every ring (runs ir-2 and ir-3, on the 80 MHz workload, estimates); LEF abstract equal. On route-13 the release runs read 0.85% at 100 MHz (rel-2.0-100) and 0.68% at 80 MHz (rel-2.0-80)
   * - G4
     - The sign-off command holds the port registers within 2% of the period or 300 ps of the mean, whichever is less. That is 0.25 ns at 12.5 ns but 0.20 ns at 10 ns, so a rebuilt tree at 0.22 ns would meet the written budget and fail the grade's clock check.
     - minor
     - For release 2.0 the ``clk`` port registers lie within 0.20 ns of the mean. ``host_clk`` stays at 0.30 ns.
     - project clock report, the grade's sign-off
     - met by the clock report (``clk`` port registers 0.111 ns from the mean on route-11, 0.139 ns on route-13) and by the grade's clocks group (16 of 16, 0.130 ns at ss, run rel-2.0-100)

Known weaknesses
----------------

The verification and layout work found the following weaknesses. Each is stated here with what was run. Only W14 was mended in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Row
     - Weakness
     - What was run
   * - W1
     - The bench runs in zero-delay simulation, which cannot show a metastable synchronizer. The crossing fixes of R2 rest on the two-stage synchronizers and on sign-off's crossings check, not on simulation.
     - bench ``core_reset`` and ``host_reset``, sign-off crossings check
   * - W2
     - Four mutants survive because no input at the ports can show them: bit 9 of the negated term in ``cordic_gain`` is always 0 (the mutant is equivalent, and the prover ran out of time), the port-1 read of the loop state memory gives the same word at either clock edge, a lane queue's second entry written as its only entry is taken reaches only the head of an empty queue, and the parser's first-word flag of a write held while the link is clear reaches only the response registers of a write that gets no response. The specification's RTL freeze section states these paths as findings against the frozen RTL. Release 2.1's draw leaves survivors 27 (the port-1 read of the loop state memory), 28 (the flywheel term of the timing unit's phase take) and 93 (a control mutant of the engine's state-port issue), and a new one, bit 7 of the arbiter's stamp difference stuck at 0, which no held run reaches because none presents two heads of different age at a take. Applied by hand it fails the take-order and queue-drop cases, which are not among the held runs.
     - mutation runs full-3, mut-1 and mut-2, each survivor applied by hand and simulated in every bench run with the port outputs compared cycle by cycle; release 2.1's draw in rec-3, rec-4 and full-23, survivor 2 applied by hand in run queue-3
   * - W3
     - The fifth surviving mutant holds the host link reset inactive. That reset acts only while both resets are asserted together, and then the link comes back by itself, one host cycle later where the two releases meet within about 80 ns. The reset-release probe (run rst-1, ``make reset-release-probe``) cut a running link with both resets from a random start: where the two releases lay within 80 ns of each other, the mutant brought ``host_rx_ready`` back one host cycle later in 45 of 252 cases and one cycle earlier in 1, and where the core reset ended 200 ns or more before the host reset, design and mutant both took 5 host edges in all 240 cases. The interface now gives deadlines for that return (row T1), and each crossing in them counts the edge that a synchronizer can lose in silicon. The mutant's extra cycle lies inside that allowance, so it passed the deadlines and survived. In run rst-2 (``make reset-return-survivor``) the bench's three reset runs from five random starts gave 235 returns, equal in all but one start-up, where the mutant came back 20 ns later and 30.5 ns inside its deadline. The exact return check and the brief overlaps of row T5 catch it: in run m2 it failed ``reset_overlap``, where it came back one host edge late in 5 of the 40 brief overlaps from each of five random starts. This weakness is closed.
     - 756 overlapping-reset simulations of the mutant against the design; probes rst-1 (492 cases) and rst-2 (235 returns); mutation run mut-3 with the return check
   * - W4
     - The reference model expected the first word of a write to be carried out when a host reset cuts that write while it is queued behind another request's last pending word, which the design does not do. Release 1.3's model follows the design and the interface's host reset paragraph, and the case is drawn in the reset runs. This weakness is closed.
     - found while writing the cut-write segments of ``core_reset`` and ``host_reset``; run rf-1 (release 1.2's model fails the case on either RTL), 52 drawn cases in the reset runs of seq-2
   * - W5
     - The router's timer degrades slew along a long resistive wire about half as much as sign-off's, and its extraction gives about a quarter less wire capacitance. On a 424 um tie net it read 0.109 ns where sign-off read 0.390 ns. Slew on long nets is judged by sign-off alone.
     - route-6 rebuilt, each timer on each set of parasitics (run record route-7)
   * - W6
     - The clock insertion delay on ``clk`` reached 3.49 ns at the slow corner against the 3.5 ns limit in release 1.0.2 (route-7) and in release 1.1's route-8f, and 3.501 ns, over the limit, once the port buffers of route-9a moved the routing, where 100 ps of margin was aimed at. Routed, the tree's registers come 0 to 290 ps later than the builder's estimate, the most behind the weak cells that pad free branches, and a second routing of the same tree moved the latest register by 68 ps (trial cts-8b). The builder's result moved by up to 2.9 ns with its cell spacing (cts-6) and by up to 2 ns with wire scaling, cell lists or clustering (cts-8), and rules on the clock nets broke the clock-layer rule (cts-7). The clock tree ECO on the routed database now resizes the cells on the latest registers' paths and brings the latest register to 3.436 ns (route-9b, run full-13): 64 ps of margin, not 100. The next latest registers sit behind clock gates whose paths hold no cell that a larger size speeds without slowing a sibling, and a sign-off whose routing moved by as much as cts-8b did would use up the margin. Release 1.2's designed top puts the latest register at 3.001 ns (route-10), 499 ps inside the limit. Its registers still come up to 0.276 ns later routed than estimated, which the spread target does not absorb (C3).
     - project clock report on route-7, route-8f, route-9a, route-9b and route-10, builder runs cts-3, cts-4 and cts-6, routed trials cts-5, cts-7, cts-8 and cts-9
   * - W7
     - The deadlines count the edge that each synchronizer can lose, and zero-delay simulation never loses one. A design one host cycle slower than this one would still pass them: with a third stage behind the host reset synchronizer the least slack of a host reset fell to 1.0 ns, and with one more edge from ``wait`` to ``run`` that of both resets to 3.25 ns. The bad case of the deadlines therefore adds two stages. The exact return check of row T6 fails on one more stage, so this weakness is closed for the bench; the deadlines themselves still allow it.
     - found while choosing the bad case of ``make reset-return-bad``; closed by ``make reset-edge-stage-bad``
   * - W8
     - Deadlines were given only for a reset asserted while the link runs, and the bench failed any other pattern rather than judging it. Release 1.3's interface gives every sequence within the input rules its outcome, and the bench judges every sequence that it makes. This weakness is closed.
     - runs seq-1 and seq-2 (1,296 returns judged in each of six starts, 0 refused)

   * - W9
     - Release 1.1's Liberty models gave the latest clock-to-output of ``host_tx_data[30]`` and ``host_tx_valid`` up to 59 ps earlier than the routed layout at the slow corner (run full-12). Cause: of the function outputs these two alone were driven by a repair buf_1 about 30 um from the pin, and a timing model takes the last cell's delay at the external load alone, leaving out that wire. Every output whose single driver is not the port buffer now gets one at its pin (route-9a), and the comparison finds no optimistic arc at any corner (run full-13). ``scan_out[0]``, ``scan_out[1]`` and ``scan_out[6]`` are still driven from 1,030 to 1,300 um away; they switch in ``shift`` mode only, which the models do not describe. In release 1.2 the port-buffer step also takes a port buffer more than 30 um from its pin as missing, since a repair had sized those far buffers to the port buffer's own cell, and every output, these three included, is driven by a port buffer at its pin (route-10).
     - Liberty comparison in runs full-12 and full-13, port drivers of route-10
   * - W10
     - A core reset asserted while an earlier reset's flush is in progress costs more rounds of the handshake, since each side acts on the other's state two edges late and can run on a ``wait`` that the other side has already left. The old term, assertion + 5 T + 15 H, allowed one such round, by the host side, within 2 H, and seq-1's grid of 1 ns steps at three phases found nothing beyond it. As built, the core side can then run on the host side's brief ``run``, and the two sides can alternate several times before both run. At 80 MHz a 7 ns core reset at 1,044.001 ns followed by a 25 ns core reset at 1,201.001 ns, 1.001 ns after a ``clk`` edge that comes 3 ns before a host edge, returns 59.5 ns after the old term, and at the grade seq-5 found returns up to 57.5 ns after it. The interface now gives assertion + 5 T + 19 H at both clocks. Over every order of the changes of two resets among the clock edges at 80 MHz (sweep seq-7) the latest return is 5 T + 360.5 ns after the edge before the assertion, or 5 T + 362.5 ns at the least favourable offset of the clocks, against 380 ns, and at the grade the worst of seq-5 and of the orderings sweep seq-10, which placed the first fall in every 20th of the 599 gaps, is 5 T + 359.85 ns after that edge. The RTL returned on the model's edge in the worst sequences at both clocks, each inside 19 H by at least 20.5 ns. No bound is derived, and sequences of three or more resets rest on the two-reset sweeps. The held bench keeps its 15 H term, so these scenarios are not among its runs. ``make flush-80mhz`` and ``make grade-flush`` keep its misses listed and judge every return against 19 H. A handshake that acknowledges each return to ``clear`` would remove the extra rounds, and was not built.
     - model sweeps seq-1, seq-5, seq-7 and seq-10, host resets in a flush in seq-6 and seq-8 (none after their own rows), directed cases in seq-2, the five worst sequences of seq-7 and the six of seq-5 on the RTL (``make flush-80mhz``, run flush-2; ``make grade-flush``, run flush-3)
   * - W11
     - A core reset asserted within two host edges before a return is not yet seen by the host side, so ``host_rx_ready`` rises, falls at the third host edge after the assertion and returns after the release. A request taken at that rise can get status ``0x00000005``. The interface states the case, and the bench allows exactly that rise.
     - found while writing the single-rise check; drawn in the reset runs of seq-2
   * - W12
     - The core side's stop edge F for each access kind was taken from the RTL by a probe (run seq-3, 80 stop edges equal to the model's), which is not a standing check. The bench judges F only through the return edges that it sets.
     - run seq-3
   * - W13
     - The held bench's stream margin of 3,200 ns, one pass at D = 16 and 12.5 ns, spans 1.25 passes at 10 ns, so the bench's dropped-frame check is looser at the grade. The lockstep against release 1.3 compares the telemetry port in every cycle instead.
     - found in the release 2.0 reading (row G2); lockstep ls-1 equal on the held runs; on the grade's runs equal on the RTL and the final netlist (run full-22)
   * - W14
     - With three lanes at D = 16, strobe restarts that recur, such as two in every 32 edges, close 9 results in each 32 edges of the three lanes against 6.4 takes at one take every five edges, so no queue depth would hold them. Every result beyond one per frame and lane is then partial, and with three lanes the engine takes a flagged result together with the oldest flagged head of another lane (*Interface of cpa_slice*, Decimation and results), which needs only rotation A in the CORDIC's free issue slot. The search then finds at most 4 results in a queue, the depth of each queue, and no result dropped under any legal input, for three lanes at every D. Two lanes never take a pair, and their netlist is unchanged. This weakness is closed.
     - occupancy searches queue-1 (without pairs) and queue-6 (with pairs) for both lane counts and every D; three-lane probes queue-2 and queue-8 (with pairs none dropped in about 475 strobe faults, release 2.0's RTL 93 to 116 dropped); ``make lanes3-drop-case`` on the restart pattern
   * - W15
     - The engine's executor waits while a host write waits at the engine's memory port, so every access that follows such a write at a frame start closer than ``R + 5`` lands a frame later, not only an access of the engine's memories (a ``NULLER`` write, for example). This only follows strobe restarts and late strobes. The interface's Host link gives the gaps by access kind.
     - access sweep port-2 (810 episodes, every issue edge equal to the model's)
   * - W16
     - The held bench compares telemetry words, response words, DAC words, ``tu_lock`` and ``tu_frame_mark`` with the model's by equality, and a comparison with an unknown bit is neither true nor false, so in four-state simulation an unknown output passes where a wrong value fails. A register that is never loaded therefore passes it: with a pair's rotation angle never loaded the three-lane restart case passed, while 31 of the telemetry words it compared were unknown. The pair's registers of the two partial products and of ``ALPHA``, each left unloaded in turn, passed that case and failed it in two states in the same way (run pairbeta-3). The held bench is locked. ``make pair-beta-bad`` runs that case in two states from three random starts, where the RTL passes and the same fault fails on the paired results' residual words from every start. At two lanes the lockstep against release 1.3 compares every port in every cycle with unknown bits counted as differences; three lanes have no lockstep, and the four-state three-lane case keeps the weakness.
     - three-lane restart case on the patched RTL with the held bench's comparison and with a probe copy that prints unknown words (run pairbeta-1); ``make pair-beta-bad`` (run pairbeta-2); the comparison lines of the held bench read, not changed
   * - W17
     - In the three-lane restart case the ``FREQ`` of every paired result has 0 in bits 7:0, so the low partial product of a pair's comb delay term, ``TAU`` times those bits, is 0 in every pair. A fault that changes that product's value without leaving its register unloaded would not show in it. No three-lane scenario with other frequencies was written.
     - the model's second takes in that case counted, 82 of 82 with bits 7:0 at 0 (run pairbeta-3)
