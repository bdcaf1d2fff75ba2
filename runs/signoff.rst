Whole sign-off runs
===================

The first whole runs of the sign-off command are listed below, each on the layout of the run named beside it, with ``signoff run signoff/cpa_slice.toml`` at 6 or 8 jobs. Later runs have sections of their own, and the last section gives the release's verdict.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Passed
     - Failed
   * - full-1
     - route-3, RTL older than the synthesized netlist
     - 17
     - mutants, gatesim, equiv, rtl, power, ir, drc, lvs, electrical, sdc, constrained, goals, record
   * - full-2
     - route-4 (stopped during drc)
     - 24
     - electrical, mutants
   * - full-3
     - route-5
     - 26
     - mutants, electrical, goals
   * - full-4
     - route-6 (taken out again)
     - 25
     - mutants, electrical, goals, compliance (project check)
   * - full-5
     - route-7, ``make signoff`` from a clean checkout of 38dd3d8
     - 27
     - record; open: mutants; project checks: equiv-layout, compliance
   * - full-6
     - route-7, in the working tree of 816ec39
     - 28
     - record; open: mutants
   * - release
     - route-7, ``--release`` at 45b63d5
     - 29
     - mutants
   * - full-7
     - route-7, ``make signoff`` from a clean checkout of cca863f
     - 29
     - open: mutants; project checks: compliance bad case (no placed DEF)
   * - full-8
     - route-7, ``make signoff`` from a clean checkout of dc8f5fd
     - 29
     - open: mutants

full-1
------

The layout was older than the RTL, so equiv, rtl, gatesim, power and ir failed on the layout's netlist, and lvs stopped inside the command on it. The other failures were real:

.. code-block:: text

   fail port_buffers: 35 ports meet logic with no buffer or pad between: cnv_adc_valid, cnv_carrier_data[0], ...
   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
   fail rule/npc.2: 13 of 'npc.2 : min. npc spacing ...' at (116.00, 801.24) in cpa_slice, ...
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Every port now gets a buffer at its pin after the clock tree (run route-3), the scan ports are timed in the functional mode too, and and2_0 is padded like conb_1, since every npc.2 marker lay where an and2_0 abutted an o21ai_0 or a buf_1. The bench gained checks for three of the surviving mutants.

full-2 and full-3
-----------------

With the layout rebuilt from the current RTL, equiv, rtl, gatesim from random starts, power, ir, lvs and drc pass. Setup slack is 0.228 ns and hold slack 0.077 ns over both modes and all three corners (full-3). Two items stayed open:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 29 pins over; worst u_engine.u_state.u_macro/addr0[7] 0.1311 ns (at most 0.1), ...
   fail logic_cells: 65792 (at most 57000)

The address pins were driven through 130 to 170 um of wire, and one tie cell served port-1 pins 424 um apart. A slew margin on the repair after global routing and a separation for tie cells left them as they were, so route-6 gave every address and mask pin a buf_8 of its own beside the macro after the clock tree.

full-4
------

On route-6 a timing session in the router found five tied port-1 pins on macro edges without rows still over the limit, at most 0.114 ns, but sign-off's own extraction found 24 pins over, up to 0.390 ns, the worst on tied port-1 address pins. The buffers of tied pins hang on a tie net, and a buffer meant to stand beside a pin on an edge without rows is legalized into the nearest row, so the tie net only grew. The same layout had two clock nets behind gates with 1.06 um of met1 at a gate pin (compliance report). The per-pin buffers were taken out again, and the flow is back at the configuration of route-5, whose rebuild gives the same timing (setup +0.149 ns, hold +0.070 ns in the router's final report) and utilization (48.06%). The logic cell count is the subject of the synthesis record. The clock insertion delay of the layouts is the subject of cts-2.

Not run: density rules, Magic's full rules, and faults (none are listed).

mut-1 and elec-1
----------------

The flow, back at the route-5 configuration, was rebuilt from synthesis to the final views on a new machine. ``signoff run --only lock,design,mutants`` (mut-1) and ``--only slack,electrical`` (elec-1) on that rebuild gave full-3's figures again: 25 of 30 mutants caught, setup slack 0.2277 ns, hold slack 0.0768 ns, and the same 29 pins over the slew limit:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 29 pins over; worst u_engine.u_state.u_macro/addr0[7] 0.1311 ns (at most 0.1), u_lane[0].u_lane.u_table.u_macro/addr0[0] 0.1308 ns (at most 0.1)
   note: survivor 11 (all): rtl/host_parser.sv:249: u_host_if.u_parser.item_first inverted in 'end else if (clear) begin'

Of the 29 pins, 27 are driven address pins and 2 are tied port-1 pins of the lane tables (``addr1[0]`` 0.103 ns, ``addr1[1]`` 0.102 ns). One survivor differs from full-3's list: the parser's first-word flag of a write held across a core reset. That write is carried out as an orphan with no response, and the flag only loads the response registers, so no output shows it.

full-5, full-6 and the release run
----------------------------------

Run full-5 was ``make signoff`` from a clean clone of commit 38dd3d8 with an empty build folder. Synthesis, its equivalence proof and the flow to the final views rebuilt route-7, the layout at the frozen outline, and the DEF is byte for byte the one of the working tree. The routed netlist's equivalence against the RTL then ran out of its 3,600 s budget with one compare point undecided (excerpt in tools/logs), and make stopped. The project checks and the sign-off command were run by hand on the same build. Of the project checks, the compliance report found five clock nets with 1.06 um of met1 between a tree cell's output and the input of the next cell placed beside it, which the report's pin access allowance did not cover:

.. code-block:: text

   clock layers            1017 of 1017 nets       5  FAIL
     u_host_if._00101_: met1 wire (1790.940 1266.260) (1792.000 1266.400)

Rerouting those nets with other seeds gave the same jogs. The allowance now covers a jog that lies within the access regions of two of the net's cells together, and the report passes with the bad case still failing. ``make signoff`` now runs the equivalence, the project checks and the sign-off command whatever any of them gives.

The sign-off command passed 27 checks. Lock had nothing to compare in the clean clone, since the locked copy lies outside it. Two items failed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       13 of 17 items passed
           fail core_area_um2: 3.7373e+06, recorded as 3.6422e+06 (within 7.28e+04)
           fail power_mw: 120.35, recorded as 117.47 (within 2.35)

The record failed because the table of sign-off figures still held full-3's, from the older outline. It now holds full-5's. Setup slack is 0.299 ns (func, ss) and hold slack 0.084 ns (ff). The drop analysis, now fed only where the chip's met5 crosses the straps, reads 2.60% on ``vccd1`` and 2.51% on ``vssd1``, both at the lane 1 table, against 3%. Electrical passes with no SRAM pin over its slew limit, and the goals on die area and clock latency pass.

Run full-6 was the same command on the working tree, with the lock compared, and gave 28 passed with the same two items. The release run with ``--release`` found the recorded figures equal to its own, so record passed, and failed on mutants alone, since the release bars allow nothing open: SIGNOFF FAIL with 29 checks passed.

Not run: density rules, Magic's full rules, and faults (none are listed).

eq-3: the routed netlist's equivalence in two steps
---------------------------------------------------

The project's equivalence run of the routed netlist against the RTL had run out of its 3,600 s budget twice on route-7: one compare point of ``u_engine.u_loops.tau_low`` (4,541 gates over 54 inputs) in full-5, and nine bits of the same register in eq-2, which let the tree builder's clock gate copies pair with their registers. Run eq-3 splits the proof in two one-way steps that chain, since each power-up of the candidate acts as one of the golden in both: the RTL against the synthesized netlist (``make equiv``, 16 s) and the routed netlist against that same synthesized netlist (``make equiv-layout``, 12 s). The second compares gate netlists, with 47,865 compare points on the synthesized side and none left open; both clocks are listed, ``scan_en`` is held at 0 and glitches on clocks and resets are not looked for, as in the first step. Its bad case, one NAND of the routed netlist made a NOR, does not pass, and the diagnosis names the changed cell (83 s). Excerpts are in tools/logs. CI now runs the second step and its bad case on the placed netlist.

full-7 and full-8
-----------------

Run full-7 was ``make signoff`` from a clean clone of commit cca863f with an empty build folder, the locked copy beside the clone so that lock compared it. Synthesis and the flow rebuilt route-7 byte for byte, both equivalence steps passed, and the sign-off command ended ``SIGNOFF OPEN`` with 29 checks passed and mutants open. One project check failed: the compliance report's bad case reads the placed DEF, which CI writes and ``make signoff`` did not. ``make signoff`` now writes it.

Run full-8 was the same from a clean clone of commit dc8f5fd, as one command. Every project check passed: the feed points and their bad case, scan shift through all eight chains, four states from X on the RTL and the netlist, the compliance report (0 faults in 67,081 reserved-track shapes, 1,017 clock nets and 38,420 cells), the converter ports against the 3.5 ns virtual clock (input setup +1.502 ns, hold +0.997 ns), the clock report (``clk`` 3.257 to 3.488 ns, mean 3.364 ns; port registers 0.070 ns from the mean), and the bad case of each. The sign-off command gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 170 s
   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        45 of 45 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  lvs          11 of 11 items passed, 968 s
   OPEN  mutants      1 of 2 items passed, 1190 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1583 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cpa_slice (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The DEF is byte for byte route-7's and every figure equals full-5's: setup slack 0.299 ns, hold slack 0.084 ns, power 120.35 mW. ``make signoff`` took 31 minutes at 8 jobs. It exited 0, since the sign-off command exits 0 on an open verdict as well; only ``SIGNOFF PASS`` is signed off.

mut-3 and rst-2: the return deadlines and the transfer rule
-----------------------------------------------------------

The bench now checks at every reset release of every run that ``host_rx_ready`` comes back by the deadline that *Interface of cpa_slice*, section Resets, gives, and at every host edge that a word offered on ``host_tx`` stays until it is taken. The new run ``reset_overlap`` asserts both resets at one instant 36 times, at random picosecond times against both clocks, releases them in either order 0 to 300 ns apart (five at one instant) and reads ``ID`` after each return. Run mut-3 was ``signoff run --only lock,design,bench,mutants`` at commit 9ec9b23, with the lock compared. The bench passed its 12 runs in 20 s, and the mutants stayed at 25 of 30:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 20 s
   OPEN  mutants      1 of 2 items passed, 294 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 29 (all): rtl/reset_sync.sv:10: u_host_if.u_link_host_reset.stage[1] stuck at 1 (Yosys's $aldff, pin Q, bit 1 of 2)

The least slack to the deadlines in the bench runs was 35.5 ns after a core reset (``core_reset``), 21.0 ns after a host reset (``host_reset``) and 23.3 ns after both (``reset_overlap``). No run broke the deadlines' premise. Each new check failed once on a patched RTL: ``make tx-hold-bad`` reloads the offered word when a core reset cuts the link, and ``make reset-return-bad`` puts two more stages behind the host reset synchronizer.

.. code-block:: text

   host_tx word changed before it was taken at host edge 1407: offered 00000000, now valid 0 data 00000000
   host_rx_ready returned after the deadline: case=B ta=9004.000 th=9644.000 deadline=9764.000 back=9783.000 (host edge 489), 19.000 ns late

Survivor 29 passes the new check. Probe rst-2 (``make reset-return-survivor``, 22 s) ran ``core_reset``, ``host_reset`` and ``reset_overlap`` on the design and on that survivor from five random two-state starts. Of 235 returns, the survivor came back 20 ns later in one start-up (seed 2, in all three runs), with 30.5 ns to spare, and equal to the design in every other. Its held-open link reset delays the return only where the two releases lie within a few cycles of each other, and by no more than the edge that the deadlines allow each synchronizer to lose, so it remains open in signoff/pending with this fourth round.

par-1: parallel make
--------------------

``make -j8 signoff`` in a clean clone had started the floorplan, the DEF writer and the clock tree at once and failed within seconds. The stage targets were phony siblings with no prerequisites between them, and the routing target passed four of the flow's steps to one make call, which ran them side by side under ``-j``. The DEF writer also piped the router through ``tee``, so that a failing router returned 0 and left a partial DEF. Each stage is now a file target on its last output, with the database before it and the scripts it runs as prerequisites, the flow's own make runs with ``-j1``, the DEF writer keeps the router's exit status, and the top-level Makefile is marked not parallel, since every tool sets its own thread count (``FLOW_CORES``, ``SIGNOFF_CORES``) and stages side by side would multiply them.

Run par-1 was ``make -j8 signoff`` in a clean clone of that change on commit 09e2eaf (the content of commits ec71043 and 7c7283a), with an empty build folder and no locked copy beside it. A serial run of the stage targets and the ``-j8`` run gave the same 67 top-level commands in the same order and the same synthesized netlist and DEF, byte for byte route-7's. It took 32 minutes and ended as full-8 did, with lock not applicable for want of the locked copy:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cpa_slice (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Setup slack was 0.299 ns and hold slack 0.084 ns, as in full-8. ``make -j8 ci`` passed its 19 steps in 6 minutes 31 s on an earlier form of the change, and ``make -j8 handoff`` built and compared every view. ``-j`` now gives no speed-up, and each flow stage prints make's note that it forces ``-j1`` in the sub-make.

full-9
------

Run full-9 was ``make signoff`` as one command from a clean clone of commit 16ddc59 with an empty build folder, the locked limits beside the clone so that lock compared them. It took 29 minutes. Synthesis and the flow rebuilt route-7 byte for byte, both equivalence steps passed, and every project check and its bad case passed: the feed points, scan shift through all eight chains, four states from X, the compliance report (0 faults in 67,081 reserved-track shapes, 1,017 clock nets and 38,420 cells), the converter ports (input setup +1.502 ns, hold +0.997 ns against the 3.5 ns virtual clock) and the clock report (``clk`` 3.257 to 3.488 ns, mean 3.364 ns; port registers 0.070 ns and 0.016 ns from the mean). The bench ran its 12 runs with the new checks, with least slack to the return deadlines of 35.5 ns after a core reset, 21.0 ns after a host reset and 23.252 ns after both. The sign-off command gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 17 s
   PASS  slack        45 of 45 items passed, 232 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  gatesim      24 of 24 items passed, 1076 s
   OPEN  mutants      1 of 2 items passed, 1170 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN cpa_slice (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every recorded figure equals full-8's (setup slack 0.299 ns, hold slack 0.084 ns, power 120.35 mW), so the record passed and nothing was recorded anew. Gate-level simulation now counts 24 items, for the twelfth bench run.

rel-1.0.1
---------

Run rel-1.0.1 was ``signoff run signoff/cpa_slice.toml --release`` in full-9's clone, at the same commit and on the same build, in 26 minutes. It passed 29 checks with the lock compared and the record equal to its own figures, and failed on the mutants alone (25 of 30), since a release allows nothing open: ``SIGNOFF FAIL cpa_slice (not signed off): 29 passed; failed: mutants``. The drop analysis read 2.60% on ``vccd1`` (46.8 mV), as in full-8. runs/release-1.0.1.rst records the release.

m1, m2 and rst-3: the nominal return edge
-----------------------------------------

The bench now checks each return of ``host_rx_ready`` after a reset against its nominal edge (*Interface of cpa_slice*, section Resets), to the edge, beside the deadline. Run m1 was ``signoff run --only lock,design,bench,mutants,coverage`` on a working tree that had the exact check and the 40 brief overlaps of ``reset_overlap`` but not yet its 24 resets of one side alone; run m2 was the same on the tree that became commit 3008cad, which differs from m2's only in the wording of the failure message and in a term of the overlap rule that never sets the edge at 80 and 50 MHz. Both passed the bench, the lock and coverage, and both caught survivor 29, the host link reset held inactive, in ``reset_overlap``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 23 s
   FAIL  mutants      2 of 3 items passed, 216 s
           fail pending/all: nothing fails under the pending row cpa_slice:mutants:all: remove the row

That is 26 of the 30 drawn mutants caught (86.7%, bar 85%) and 19 of the 20 control mutants (95%, bar 70%), with one more control mutant proved equivalent and replaced. The only failure was the pending row, which no longer had anything under it and was removed. The survivors and their verdicts:

* 11 (all), ``host_parser``: the first-word flag inverted while the link is clear reaches only the response registers of a write that gets no response (weakness W2).
* 23 (all), ``cordic_gain``: bit 9 of the negated term is always 0, so the mutant is equivalent; the prover ran out of time (W2).
* 24 (all), ``sram_256x32``: the state memory's port-1 clock inverted gives the same word at either edge (W2).
* 26 (all), ``lane_queue``: a second entry written as the only entry is taken reaches only the head of an empty queue (W2).
* 94 (control), ``engine``: ``~issue_fit`` stuck at 1 adds a port-0 read of the state memory to each FIT read, whose word no output uses, since a FIT read answers from the path port. Its draw passes with 19 of 20.
* 29 (all), ``reset_sync``, the fifth survivor of the earlier runs: caught by the exact check in ``reset_overlap``.

Probe rst-3 (``make reset-return-survivor`` at commit c70cf01, 25 s) ran the three reset runs on the design and on survivor 29 from five random two-state starts. Of 555 returns, the survivor came back one host edge (20 ns) later in 28 and never earlier: in the same 5 of the 40 brief overlaps from each start, each with the first release 13 to 21 ns after both resets were asserted, and in the start-up of one start. The design passed all 15 runs, and the survivor failed ``reset_overlap`` from every start.

The exact check failed once on each of three patched RTLs (``make reset-edge-bad``): two more stages behind the host reset synchronizer, one more stage, which passes every deadline (weakness W7), and the core reset synchronizer cut to one stage.

.. code-block:: text

   host_rx_ready returned at 9783.000 ns, the nominal edge is 9743.000 ns (2 host edges late): case=B ta=9004.000 th=9644.000
   host_rx_ready returned at 9763.000 ns, the nominal edge is 9743.000 ns (1 host edge late): case=B ta=9004.000 th=9644.000
   host_rx_ready returned at 28403.000 ns, the nominal edge is 28423.000 ns (1 host edge early): case=A ta=28051.000 tc=28288.500

full-10 and full-11
-------------------

Run full-10 was ``make signoff`` from a clean clone of commit c70cf01 beside the locked limits, before the interface and the review were written. It ended ``SIGNOFF PASS cpa_slice: 30 passed`` in 32 minutes. Its bench gave 120 returns in the twelve runs, every one on its nominal edge: 88 after both resets, 16 after a core reset alone and 16 after a host reset alone, with least slack to the deadlines of 23.252 ns, 35.5 ns and 21.0 ns.

Run full-11 was ``make signoff`` as one command from a clean clone of commit a162167 with an empty build folder, the locked limits beside the clone so that lock compared them. It took 28 minutes. Synthesis and the flow rebuilt route-7 byte for byte (the DEF equals full-10's and the one rebuilt from commit 6b705af), both equivalence steps passed, and every project check and its bad case passed: the feed points, scan shift through all eight chains, four states from X, the compliance report, the converter ports (input setup +1.502 ns, hold +0.997 ns) and the clock report (``clk`` 3.257 to 3.488 ns, mean 3.364 ns; port registers 0.070 ns and 0.016 ns from the mean). The sign-off command gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  slack        45 of 45 items passed, 157 s
   PASS  gatesim      24 of 24 items passed, 1031 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  lvs          11 of 11 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants had the same five survivors as m1 and m2. Every recorded figure equals the record, so nothing was recorded anew. The release run rel-1.0.2 ran next in the same clone and emptied the sign-off command's report folder, so full-11's figures are those of its log above; rel-1.0.2 gives every figure again.

rel-1.0.2
---------

Run rel-1.0.2 was ``signoff run signoff/cpa_slice.toml --release -j 8`` in full-11's clone, at commit a162167 and on the same build, in 26 minutes, with the lock compared. It passed all 30 checks that apply: ``SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The record passed with 17 of 17 figures equal, so nothing needed ``--record``. Its bench gave 120 returns in the twelve runs, each on its nominal edge, with least slack to the deadlines of 23.252 ns after both resets, 35.5 ns after a core reset and 21.0 ns after a host reset; its mutants caught 26 of 30 (survivors 11, 23, 24 and 26, survivor 29 caught by ``reset_overlap``) and 19 of 20 control mutants (survivor 94). runs/release-1.0.2.rst records the release.


eqbad-1: the layout proof's bad case
------------------------------------

A clean ``make -j8 signoff`` of commit ff4b495 ended ``SIGNOFF PASS cpa_slice: 30 passed`` with every figure of the README, but ``make`` exited 1: the bad case of the routed netlist's proof (one NAND of the routed netlist made a NOR) ended INCONCLUSIVE (exit 2) with 73 differing compare points and no suspect named, so its search for the changed cell in the diagnosis failed. Run eqbad-1 repeated that job on route-7's netlists, at commit ff4b495, seven times: alone on eight threads, twice side by side beside ten busy processes, on one and on two processors (``taskset``), with the checker's progress printed (``EQCHECK_VERBOSE=1``), and through ``make equiv-layout-bad`` beside other work. Four more runs tried other settings: a budget of steps in place of wall time (two runs), a pairing of registers by name with a single sweep of the points, and mode strict.

Every run of the job ended INCONCLUSIVE with exit 2 and the same 73 differing points, and the first 16 that the report lists were the same. The diagnosis differed with the processors: 42 golden registers stayed unknown on eight, 287 on one or two. The checker's progress shows why its suspects can differ. After the proof fails, it chases the difference with one random walk for each thread, each timed from its own start and with its own share of the budget ("chase 6 (dir 0) at 7.02s: apart at step 269"), and takes whatever the walks have found when the shares end. On a loaded machine the walks get less done in the same time, so which suspects they reach, if any, depends on the load and the scheduler. In the seven runs the changed cell was named first each time, so the missing suspect of the ``make -j8 signoff`` run was not reproduced. A budget of steps (10^6 and 10^8) ended every run early with 7,745 or 7,998 points undecided, the pairing by name with one sweep ended in 3 s with the same 73 points, and mode strict ended on the tree builder's 28 clock gate copies, which have no partner.

The bad case now judges what the checker gives every time. It must end with exit 1 or 2, at least one compare point must differ, and every differing point in its report must be a register whose data input the changed cell reaches through logic alone, with no more points than such registers. The suspects are still printed when the checker names them, but not judged. On route-7 the changed cell feeds exactly the 73 registers that differ. The judge failed as it must on the report edited to read EQUIVALENT (``FAIL the changed netlist gave EQUIVALENT (exit 0)``) and on the fan-out of an unrelated NAND in a lane (``FAIL 73 compare points differ, more than the 16 registers that u_lane[0].u_lane._12036_ feeds``). ``make signoff`` now exits 0 exactly when every project check passed, and the sign-off command's verdict stands in its own last line.

m3 and m4: mutants on release 1.1's RTL
---------------------------------------

Run m3 was ``signoff run --only lock,design,bench,mutants,coverage`` on the first complete RTL of release 1.1 (commit 01a4d36, the lane files, the CORDIC by occupancy, the engine's and the host side's gates together), before any layout. Lock, design, bench and coverage passed, and the lockstep comparison with release 1.0.2 passed all twelve runs with no difference at any port. The draw changed with the RTL's text:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 244 s
           note: survivor 15 (all): rtl/host_parser.sv:271: u_host_if.u_parser.count[6] stuck at 0 in 'state <= ERROR;', in the logic of u_host_if.u_parser.remaining (Yosys's $mux, pin B, bit 6 of 8)
           note: survivor 25 (all): rtl/lane_carrier_file.sv:27: u_lane[1].u_lane.u_phase_file.g_entry[8].entry_value[12] inverted (Yosys's $dff, pin Q, bit 12 of 32)
           note: survivor 27 (all): rtl/sram_256x32.sv:16: u_engine.u_loops.u_cordic.u_gain_x.u_stage_gate[0].u_clock_gate.clk inverted at pin clk1 of u_engine.u_state.u_macro
           note: survivor 28 (all): rtl/tu_if.sv:35: u_lane[0].u_lane.frame_flywheel stuck at 0 in '~frame_flywheel', in the logic of u_tu_if.phase_take
           note: survivor 93 (control): rtl/engine.sv:388: '~issue_fit' stuck at 1 in 'issue & ~issue_history & ~issue_fit', in the logic of u_engine.issue_state

That is 26 of 30 (86.7%, bar 85%) and 19 of 20 control mutants (95%, bar 70%), with one more control mutant proved equivalent and replaced. No mutant that holds one of the new clock gates open was drawn. The verdicts:

* 15: a port can show it. No bench run sends a read or write header with a word count of 64 or more. Scenario ``count_borrow`` sends a read header with a count of 64 and a write header with a count of 128, each followed by its words, and reads ``SYNC_DROPS`` and ``STATUS`` after each: the design answers 0, the mutant takes the words for headers and counts sync drops.
* 25: a port can show it. The flip of bit 12 of one carrier's phase reaches the table address (bits 29:21) only when a carry or borrow crosses bits 20:12. Scenario ``count_borrow`` gives carrier 8 of lane 1 a frequency word of 0xFFFFF000, so that its phase borrows across those bits every frame, and loads only table words 0 and 511: the design reads word 511 (DAC word 0x4018), the mutant word 0 (0x3fe6).
* 27: no port can show it. Port 1 of the loop state memory takes address and select from registers that change at the rising edge of ``clk``, so latching them at the falling edge gives the same values, and the word read is taken at a rising edge after either. This is the survivor of release 1.0.2 (weakness W2), on a net that now has the name of a gate's clock input.
* 28: no port can show it. The reference phase register also loads in flywheel frames. It then differs from the design's only until the next strobe frame reloads both, every result that closes in a flywheel frame is marked disturbed, and the engine uses the reference phase of clean results alone; the telemetry of a disturbed result carries no reference phase. The condition was in release 1.0.2 too, and was not drawn there.
* 93: no port can show it. A read of FIT_A or FIT_B also reads the loop state memory in slot 0, which no loop write and no clearing write uses, and the word read goes only to a register that every later use reloads first (release 1.0.2's control survivor 94).

Run m4 was the same command in a working tree with ``count_borrow`` added as a thirteenth run of the bench. Both targeted survivors were caught by it, ``test=count_borrow`` (28 of 30 and 19 of 20), and the run passed the bench in 0.07 s, the lockstep comparison with no difference and the vector check. But the design check refused the bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)

The sign-off command takes at most twelve bench runs, the twelve runs are held as released, and an extra bench does not count at a release, so ``count_borrow`` stays in tests/cases with its vectors but is not in design.json, and the mutant check of release 1.1 counts survivors 15 and 25 as survivors. Both bars are met without it.

rec-1.1, full-12 and rel-1.1: release 1.1
------------------------------------------

Run rec-1.1 was ``signoff run signoff/cpa_slice.toml --record -j 8`` in the working build of route-8f, at the content of commit 6c1f6cc, with the lock compared. It ended ``SIGNOFF PASS cpa_slice: 29 passed`` and wrote the 15 recorded figures that moved (power 91.07 mW, setup +1.188 ns, hold +0.086 ns among them) into runs/signoff.csv, which commit 6c1f6cc holds.

Run full-12 was ``make -j8 signoff`` as one command from a clean clone of commit 6c1f6cc beside the locked limits, with an empty build folder, in 35 minutes. It rebuilt route-8f byte for byte (its DEF equals the working build's), and the sign-off command ended:

.. code-block:: text

   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off command exit 0; project checks FAILED

Two project checks failed, so ``make`` exited with an error. The Liberty comparison found four port arcs on which the models are optimistic by more than its 10 ps: the latest clock-to-output of ``host_tx_data[30]`` and ``host_tx_valid`` comes 57 and 59 ps earlier in the slow model than in the layout (32 and 34 ps typical, 21 and 22 ps fast), where release 1.0.2's models held every port within 9 ps. The cause was not found in this release, and the check stays failed. The bad case of the power breakdown shifted a CORDIC register that release 1.1 no longer has, and failed before the breakdown ran. It now shifts the first register of the table, and ``make power-breakdown-bad`` on rec-1.1's table rejected both bad tables. Every other project check and bad case passed: the layout proof (the bad case with 14 differing points, all behind the changed cell), the lockstep comparison (12 of 12 runs, no difference, and its bad cases), the feed points, scan shift through all eight chains, four states, compliance (0, 0, 0), the converter ports, the clock report, the four-copy trial and its bad case, the LEF abstract against release 1.0.2's and its bad case, and the power breakdown (91.065 mW, equal to the report).

The layout proof's bad case was run three times under that load (in full-12 and twice beside it, with 14, 11 and 8 differing points, all among the 48 registers behind the changed cell ``remap10263``, which the diagnosis named each time). Run once more alone on the idle machine after full-12 and rel-1.1 had ended, it gave exit 2 with 14 differing points, all behind ``remap10263``, and passed the judge. The number of differing points itself moves between runs on this netlist (8 to 14), which the judge allows.

Run rel-1.1 was ``signoff run signoff/cpa_slice.toml --release -j 6`` at commit 6c1f6cc on the working build of route-8f, in 34 minutes, with the lock compared. It ended ``SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record passing 17 of 17 figures and the goals 6 of 6 (power 91.07 mW against at most 102.2 mW, ``clk`` latency 3.37 ns against 3.5 ns).

CI on a clean clone of commit 13a78f3 with an empty HOME ended ``ci: 25 passed, 0 failed`` in 8 minutes 46 seconds, beside full-12 and rel-1.1.

Release 1.1 on route-9b (full-13)
---------------------------------

Route-9b is route-8f with every output driven by its port buffer at the pin and with the clock tree ECO (runs/route-9.rst). Run full-13 was ``make -j8 signoff CONFIG="signoff/cpa_slice.toml --record"`` in the working build, at the content of commit 84f2472, in 32 minutes. It rebuilt the flow from the tree on, and every project check passed, the Liberty comparison among them (548 port arcs, none optimistic at any corner), so ``make`` exited 0. The sign-off command ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 301 s
   PASS  clocks       16 of 16 items passed, 457 s
   PASS  power        4 of 4 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 1550 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote the figures that moved into runs/signoff.csv: setup +1.059 ns, hold +0.049 ns (``host_tx_data[30]``'s own enable loop, ff), power 91.07 mW, 1,029,470 um2 of cells. The mutants stayed at 26 of 30 and 19 of 20, the ``clk`` latency that sign-off reads at 3.354 ns, and the drop at 2.60%. The project clock report read 3.129 to 3.436 ns.

Run full-14 was ``make -j8 signoff`` as one command from a clean clone of commit aff2a8f beside the locked limits, with an empty build folder, in 42 minutes. It rebuilt route-9b byte for byte (its DEF equals full-13's), every project check and bad case passed, and ``make`` exited 0:

.. code-block:: text

   PASS INCONCLUSIVE (exit 2): 14 compare points differ, the 14 listed all in the fan-out of remap10273 (48 registers)
   lockstep: 12 passed, 0 failed, 34.6 s
   PASS clk insertion 19611 registers, mean 3.307 ns, 3.129 to 3.436 ns, limit 3.5 ns
   548 port arcs compared, 0 optimistic in the model, 0 worst paths through an SRAM, 0 problems   (each corner)
   PASS build/flow/final/cpa_slice.lef equals tests/cases/lef_abstract_1.0.2.txt (2031 lines)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS total 91.067 mW matches the report's power_mw within 0.01 mW
   sign-off command exit 0; project checks passed

Run rel-1.1b was ``signoff run signoff/cpa_slice.toml --release -j 6`` at commit aff2a8f on the working build of route-9b, beside full-14, in 39 minutes, with the lock compared. It ended ``SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record passing 17 of 17 figures and the goals 6 of 6 (power 91.07 mW against at most 102.2 mW, ``clk`` latency 3.354 ns against 3.5 ns), setup +1.059 ns and hold +0.049 ns.

CI on a clean clone of commit aa9efed with an empty HOME ended ``ci: 25 passed, 0 failed`` in 8 minutes 15 seconds.

Release 1.1 on a new machine (full-15)
--------------------------------------

Run full-15 was ``make -j8 signoff`` in an empty build folder at commit 0fbea2e, on a machine that had built nothing before. It rebuilt route-9b (its clock ECO log again ends at 3.436 ns), every project check passed, and the sign-off command ended ``SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults`` with the workload at 91.067 mW. Its placement and synthesized netlist are the starting point of release 1.2 (``3_place.def`` md5 15cbe958, ``cpa_slice.v`` md5 537e4973).

Release 1.2, first designed tree (full-16)
------------------------------------------

Run full-16 was ``make -j8 signoff CONFIG="signoff/cpa_slice.toml --record"`` in the working build on trial cts-9c (runs/route-10.rst). It failed, and its record was not kept:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 42 of 81167 loaded nets have no or partial parasitics (unrouted or open?): clk_feed_0, ...
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 442.4 ps (at most 150), u_engine.u_loops.step_final[3]$_DFF_P_/CLK; 14549 of 20469 pins over
   ERROR gatesim      12 of 13 items passed
           error final/build: ... ERROR: Cannot add cell `\clk_feed_0' because a signal with the same name was already created ...
   SIGNOFF FAIL cpa_slice (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks, goals

The top tree's cells and their output nets had the same names, which the netlist reader refuses, and the clock gates that drove up to 24 registers directly broke the 150 ps clock slew limit at the typical corner. Both are fixed in route-10. The project clock report, the converter port check, the Liberty comparison and the rule report passed on it.

Release 1.2 on route-10 (full-17)
---------------------------------

Run full-17 was ``make -j8 signoff CONFIG="signoff/cpa_slice.toml --record"`` in the working build, at the content of commit ae7a836, in 32 minutes. It rebuilt the flow from synthesis (the netlist and placement equal full-15's byte for byte), and every project check and bad case passed, so ``make`` exited 0:

.. code-block:: text

   PASS INCONCLUSIVE (exit 2): 16 compare points differ, the 16 listed all in the fan-out of u_cnv_if._314_ (16 registers)
   lockstep: 12 passed, 0 failed, 26.7 s
   PASS cnv_ports: 17 inputs met setup and hold, 33 outputs met setup, against the virtual clock
   PASS clk insertion 19611 registers, mean 2.824 ns, 2.658 to 3.001 ns, limit 3.5 ns
   PASS clk port registers 69 registers, farthest 0.145 ns from the mean (u_cnv_if.cnv_nuller_data[12]$_DFFE_PN0P_/CLK), bound 0.250 ns
   TARGET clk_latest_register 3.001 3.200 met
   TARGET clk_spread 0.343 0.300 missed
   TARGET clk_routed_minus_estimated 0.276 0.100 missed
   548 port arcs compared, 0 optimistic in the model, 0 worst paths through an SRAM, 0 problems   (each corner)
   clock layers            1505 of 1505 nets       0  pass
   PASS build/flow/final/cpa_slice.lef equals tests/cases/lef_abstract_1.0.2.txt (2031 lines)
   PASS  slack        45 of 45 items passed, 243 s
   PASS  clocks       16 of 16 items passed, 360 s
   PASS  power        4 of 4 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS total 91.233 mW matches the report's power_mw within 0.01 mW
   sign-off command exit 0; project checks passed

The figures that moved went into runs/signoff.csv (commit 278b4bc): setup +0.763 ns (``func``, ss), hold +0.061 ns (ff), 91.233 mW, 1,034,675 um2 of cells. The ``clk`` latency that sign-off reads fell from 3.354 to 2.876 ns and the worst clock slew at a register is 137 ps against 150 ps. The mutants stayed at 26 of 30 and 19 of 20, the drop at 2.60%.

Run full-18 was ``make -j8 signoff`` as one command from a clean clone of commit 278b4bc beside the locked limits, with an empty build folder, in 41 minutes. It rebuilt route-10 byte for byte (its DEF equals full-17's, and its synthesized netlist full-15's), every project check and bad case passed, and ``make`` exited 0:

.. code-block:: text

   PASS INCONCLUSIVE (exit 2): 16 compare points differ, the 16 listed all in the fan-out of u_cnv_if._314_ (16 registers)
   lockstep: 12 passed, 0 failed, 35.7 s
   PASS clk insertion 19611 registers, mean 2.824 ns, 2.658 to 3.001 ns, limit 3.5 ns
   548 port arcs compared, 0 optimistic in the model, 0 worst paths through an SRAM, 0 problems   (each corner)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off command exit 0; project checks passed

Run rel-1.2 was ``signoff run signoff/cpa_slice.toml --release -j 8`` at commit 278b4bc on the working build of route-10, beside full-18, in 33 minutes, with the lock compared. It ended ``SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record passing 17 of 17 figures and the goals 6 of 6 (power 91.23 mW against at most 102.2 mW, ``clk`` latency 2.876 ns against 3.5 ns), setup +0.763 ns and hold +0.061 ns. Release 1.2 is signed off at commit 278b4bc.

CI on a clean clone of commit f2e60aa (the flow of 278b4bc before its record) with an empty HOME ended ``ci: 25 passed, 0 failed`` in 7 minutes 21 seconds, and on a clean clone of 0a8c466, with release 1.2's records and README, in 7 minutes 32 seconds.

Release 1.3
-----------

Run full-19 was ``make -j8 signoff`` in the working build on a new machine, at the content of commit c960de9 (release 1.2 with the ECO's locked limits added), in 39 minutes. It rebuilt route-10 byte for byte (DEF md5 f3b12623, equal to rel-1.2's build), ended ``SIGNOFF PASS cpa_slice: 30 passed`` with 91.233 mW and a bench of 44 s, and every project check passed.

Run eco-ci-1 was ``make eco-ci-signoff`` on the patched copy of commit 67261e4: bench 16 of 16 with 48 s of runs, mutants 28 of 30 (control 19 of 20, survivors 27, 28 and 93), coverage passing, ``SIGNOFF PARTIAL`` as ``--only`` gives.

Run rel-1.3 was ``signoff run signoff/cpa_slice_eco.toml --release -j 7`` at commit 67261e4 in the working build, on route-10 with the ECO, with the lock compared, in 41 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 96 s
   PASS  frozen       7 of 7 items passed, 647 s
           note: placement: frozen.except allows 10 changes
   PASS  lvs          11 of 11 items passed, 1448 s
   PASS  gatesim      24 of 24 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2421 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cpa_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures: setup +0.763 ns (``func``, ss), hold +0.0616 ns (ff), ``clk`` latency 2.877 ns, 91.236 mW, DRC and router violations 0, 35 cells added, 10 removed, 0 resized, 0 moved, 155 nets rerouted, mutants 93.3% and control 95%, line and branch coverage 99.5% and 97.5%, 45.9 s of bench runs on the RTL.

Run full-20 was ``make -j8 signoff`` as one command from a clean clone of commit 67261e4 beside the locked limits, with an empty build folder, in 93 minutes. It rebuilt route-10 byte for byte and ended ``SIGNOFF PASS cpa_slice: 30 passed``, built the ECO on it and ended ``SIGNOFF PASS cpa_slice_eco: 31 passed; not applicable: rebuilt, levels, faults``, and every project check of both, the copy's bench bad cases and lockstep among them, passed (``sign-off command exit 0; project checks passed``, ``make`` exit 0). Release 1.3 is signed off at commit 67261e4.

CI on a clean clone of commit b4e87ee with an empty HOME ended ``ci: 33 passed, 0 failed`` in 15 minutes 43 seconds, the copy's sign-off bench, mutants and register proof included. On a clean clone of 55b98c7, with release 1.3's records and README, it ended the same in 14 minutes 3 seconds.

Release 2.0
-----------

Run full-22 was ``make -j8 signoff`` as one command from a clean clone of commit 95a3f64 beside the locked files, with an empty build folder, in 94 minutes. It rebuilt route-13 byte for byte (DEF md5 d15ebbe4), passed every project check of both grades with its bad case, and ended:

.. code-block:: text

   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off command exit 0 at 80 MHz, 0 at 100 MHz; project checks passed

The release runs rel-2.0-80 and rel-2.0-100 (``--release -j 6`` in the working build, on inputs whose hashes equal full-22's but for the GDS's timestamps) ended ``SIGNOFF PASS cpa_slice: 30 passed`` in 48 minutes and ``SIGNOFF PASS cpa_slice_100mhz: 30 passed`` in 44 minutes, with setup +1.473 and +0.560 ns, hold +0.065 ns, 92.76 and 116.21 mW. Release 2.0 is signed off at commit 95a3f64 (*Release 2.0*).

Release 2.1
-----------

Run full-23 was ``make -j8 signoff`` as one command from a clean clone of commit 71fb69f beside the locked files, with an empty build folder, in 64 minutes. It built route-14 (DEF md5 4d569451), passed every project check of both grades with its bad case, the routed utilization and the reserved-track strips as their listed misses, and ended:

.. code-block:: text

   SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   sign-off command exit 0 at 80 MHz, 0 at 100 MHz; project checks passed

The release runs rel-2.1-80 and rel-2.1-100 (``--release -j 6`` in the working build, on inputs whose hashes equal full-23's but for the GDS's timestamps) ended ``SIGNOFF PASS`` in both configurations. Before them, run grade-2 on route-14 failed only ``record``, since the four-entry queues moved cell area and endpoints beyond 2%, and the record runs rec-3 and rec-4 renewed ``runs/signoff.csv``. Setup +1.885 and +0.627 ns, hold +0.027 ns, 93.40 and 116.98 mW. Release 2.1 is signed off at commit 71fb69f (*Release 2.1*).
