# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs with 16 core cycles per converter frame, at 80 MHz (5 MS/s) or, in the 100 MHz speed grade of release 2.0, at 6.25 MS/s, with a 50 MHz host link. It is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout route-14, the layout of release 2.1, built at commit 71fb69f](doc/images/layout.png)

Release 2.2 (commit 6edb419) is **signed off** at 80 MHz and at the 100 MHz grade on route-14, the layout of release 2.1. It mends the loss of results with three lanes in the RTL, and with two lanes, the built configuration, synthesis gives a netlist byte-equal to release 2.1's (md5 7a983488), so the layout is route-14 unchanged. Run full-25, `make -j6 signoff` from a clean clone of 6edb419 beside the locked files, rebuilt route-14 with the same netlist and DEF (md5 4d569451), ended `SIGNOFF PASS cpa_slice: 30 passed` and `SIGNOFF PASS cpa_slice_100mhz: 30 passed`, passed every project check of both grades and exited 0 (73 minutes). The release runs rel-2.2-80 and rel-2.2-100 (`--release`) in full-25's build ended `SIGNOFF PASS` in both configurations, on 45 inputs each with the hashes of full-25's. Run full-24 did the same at commit 5666532, before the arbiter's pair choice moved into a generate branch of its own. Release 2.1 (commit 71fb69f) was signed off in runs full-23, rel-2.1-80 and rel-2.1-100 (`runs/release-2.1.rst`), and release 2.0 (commit 95a3f64, layout route-13) in full-22, rel-2.0-80 and rel-2.0-100 (`runs/release-2.0.rst`).

Release 2.2 mends a fault of the three-lane configuration (not built). With three lanes at D = 16, strobe restarts that recur, such as strobes alternately 13 and 19 edges apart, close about nine results in every 32 edges against 6.4 takes, so the four-entry lane queues overflowed and dropped results. Every result beyond one per frame and lane is then partial, and a flagged result needs only one rotation in the CORDIC, whose issue slot 2 the four operations of a result leave free. With three lanes the engine therefore takes a flagged result of a carrier other than 15 together with the oldest such result at the head of another lane (*Interface of cpa_slice*, Decimation and results). The search over every legal input finds at most four results in a queue, the queue depth, and a wait of at most 43 edges for three lanes at every D, and the figures of run queue-1 for two lanes (`make queue-occupancy`, run queue-6). `make lanes3-drop-case` runs the restart pattern in the held bench set to three lanes: the RTL passes against the model, which drops nothing, and the RTL of fb1a7c5 fails on the telemetry word of a dropped result. Release 2.1 mends three faults of release 2.0's RTL: the host write lost at the engine's memory port, the take order after a restart of the window counter, and the two-entry queue of two lanes (`runs/release-2.1.rst`).

Release 1.3 builds from its commit: `git clone` this repository, `git checkout 67261e4`, and run `make signoff` in the clone beside a lock made of that commit's own locked files (its `signoff/*.limits.toml`, `tb/cpa_slice_tb.sv`, `tb/models/` and the twelve `tests/cases/*.hex`), since the later lock holds release 2.0's. Release 2.1 builds the same way from 71fb69f and release 2.0 from 95a3f64 (their lock is the current one), release 1.2 from 278b4bc, release 1.1 from aff2a8f and release 1.0.2 from a162167.

Figures below come from route-14, built at commit 71fb69f: the clean build full-23 and its project checks, the record runs rec-3 (100 MHz) and rec-4 (80 MHz) on the same layout, and the flow's reports (`runs/release-2.1.rst`). The clean builds full-24 and full-25 of release 2.2 gave the same sign-off figures (`runs/release-2.2.rst`).

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | 100 MHz grade (`cpa_slice_100mhz`) | 80 MHz (`cpa_slice`) | Run |
|---|---|---|---|---|
| `clk` setup in both modes at ss, tt and ff | slack 0 ns | +0.627 ns | +1.885 ns | full-23 |
| hold at ff, both modes | slack 0 ns | +0.027 ns | +0.027 ns | full-23 |
| converter ports against the 3.5 ns virtual clock (input setup, input hold, output setup) | met | +0.45, +1.60, +2.36 ns at 6.5 ns | +1.35, +1.60, +3.26 ns at 8.1 ns | route-14, checked again in full-23 |
| `clk` insertion delay, slow corner | 3.5 ns | latest register 3.035 ns, mean 2.818 ns | the same tree | route-14 clock report, again in full-23 |
| `clk` port registers from the mean | 0.20 ns at 10 ns, 0.25 ns at 12.5 ns | 0.161 ns | 0.161 ns | route-14 clock report, again in full-23 |
| static IR drop per rail | 3% | 0.85% `vccd1`, 0.82% `vssd1` (estimate) | 0.68% `vccd1`, 0.66% `vssd1` (estimate) | full-23 |
| workload power | 127.7 mW at 100 MHz, 102.2 mW at 80 MHz | 116.98 mW | 93.40 mW | full-23 |
| latency, throughput from the held bench | 25 cycles, 2.000 | 25, 2 at 9.95 ns | 25, 2 | full-23 |
| lockstep against release 1.3 at every port in every cycle | equal | 12 of 12 grade runs, RTL and final netlist | 12 of 12 held runs, RTL and final netlist | full-23 |
| lockstep against release 1.0.2 on release 1.2's runs | equal | | 12 of 12 | full-23 |
| Liberty models against the layout | no optimistic arc | 548 arcs at each corner, none optimistic | | full-23 |
| LEF abstract against release 1.0.2 | equal | equal | | full-23 |
| DRC, LVS, antennas, routing | 0 | drc 3 of 3, lvs 11 of 11, antenna and routing passed | the same | full-23 |
| cells | 76,000 | 72,957 synthesized | 72,957 | full-23 |
| routed utilization: cells and taps, not fill or decap, over the core outside the SRAMs | 46% | **missed**: 50.61% (48.96% without taps), a listed miss | the same layout | util-2 in full-23 |
| block shapes on reserved met4 tracks outside the SRAMs | 0 | **missed**: 118 shapes, all in the 1.0 um strips at the SRAM met4 pin edges, 0 elsewhere, a listed miss | the same layout | comply-2 in full-23 |
| CI | about 20 minutes | `ci: 42 passed, 0 failed` in 19 min 1 s at 3306444, with an empty HOME | | ci-25 |

Slack, drop and power on paths through the SRAMs rest on their typical-only views and are estimates.

The signed-off figures of release 2.0 are in `runs/release-2.0.rst` and of release 1.3 in `runs/release-1.3.rst`.

## Status

Closed: release 2.2's sign-off at 80 and 100 MHz on route-14 (run full-25), the three-lane pair take with its bench case against fb1a7c5 and the occupancy search of both lane counts, release 2.1's sign-off (run full-23), the three mends of release 2.0's RTL with a bench case each that fails on release 2.0 (the host write at the engine's memory port, the take order, the queue depth), the interface and loop specifications with the corrections and closed outcomes of release 2.1, the bit-exact reference model with the core and host periods as parameters, the RTL at two lanes, the self-checking testbench with twelve runs at 80 MHz (locked) and the same twelve runs written for the 100 MHz grade at 9.95 ns, the lockstep of the RTL and of the final netlist against release 1.3 on both sets and against release 1.0.2 on release 1.2's runs, coverage and mutants, constraints for the `func` and `shift` modes at both grades, synthesis with its equivalence proof, the floorplan at the frozen outline, release 1.2's designed `clk` tree rebuilt on the new placement, the supply joins into the SRAM rings, the port buffers fixed at their pins, the routed and filled GDS, scan shift through all eight chains, and the hand-off views (LEF abstract equal to release 1.0.2's, Liberty per corner with no optimistic arc, netlist, SPEF, the SDC of both grades).

Open:

- Routed utilization is 50.61% against the statement of work's 46% (run util-2; 48.96% without taps). The outline was fixed at RTL freeze for route-5's cells, and release 1.1's clock gates and registers, release 1.2's tree, release 2.0's repair at 10 ns and release 2.1's four-entry queues added cells in it. `make utilization` keeps it as a listed miss (`tests/cases/listed_misses.tsv`).
- The statement of work's reserved-track rule is missed by 118 shapes in the 1.0 um strips at the SRAM met4 pin edges, because SRAM met4 pins that lie under reserved tracks can only be reached on met4 there. Outside the strips no shape lies on a reserved track (run comply-2, `runs/compliance.rst`). The compliance check keeps the strips as a listed miss.
- These two misses are items of the project's own checks, not of the sign-off command, so they stand here and in the listed misses, not in the sign-off command's pending list, which is empty.
- Three lanes are not built. Synthesized with pairs they take 95,188 cells by the synthesis report's count, 2,533 more than without (runs syn-5 and syn-6), both above the 76,000-cell limit. The pair logic is checked only with three lanes, by `make lanes3-drop-case`, `make pair-beta-bad`, the probe queue-8 and the search. The sign-off command's bench, coverage and mutants run two lanes, where a constant switches the logic off.
- The model's plant holds 32 resonators, so in the three-lane bench the carriers of lane 2 see no plant response and their loops act on noise alone. The queue case does not depend on them.
- The occupancy search gives upper bounds. Flags after w reaches D and lane starts and stops are left free at every closing, and its reduced state (flags left open until a take depends on them) was compared with the first version's only where that version finished (two lanes at every D, three lanes at D = 32 to 256, the failures at depths 2 and 3), not at three lanes, D = 16, depth 4 (`runs/queue-1.rst`, runs queue-6 and queue-7).
- A core reset asserted in the flush of an earlier reset can return up to 59.5 ns after the held bench's flush term, assertion + 5 T + 15 H, at 80 MHz (sweep seq-7) and up to 57.5 ns after it at the 100 MHz grade (sweep seq-5), in the RTL as in the model. The interface gives assertion + 5 T + 19 H at both clocks from those sweeps, with no derivation. `make flush-80mhz` and `make grade-flush` keep the bench's misses listed and hold the worst sequences to 19 H with at least 20.5 and 22.5 ns to spare (runs flush-2 and flush-3, weakness W10). Host resets in a flush came back by their own rows at both clocks (sweeps seq-6 and seq-8). The host driver's 0.5 us time-out covers the term at both clocks.
- The sign-off command's mutants leave a new survivor, bit 7 of the arbiter's stamp difference, since no held run presents two heads of different age at a take. The take-order and queue-drop cases fail on it (run queue-3), but they are not among the held runs (weakness W2).
- The grade's twelve bench runs took 37 s of simulation in full-23 and 49 s in rec-3 on a loaded machine, near or over the 40 s above which the sign-off command notes that gatesim and mutants slow down.
- The held bench's dropped-frame check is looser at the grade (weakness W13); the lockstep covers the telemetry port in every cycle.
- Release 1.2's own clock targets stay missed on route-14 (its clock report): spread 0.583 ns against 0.30 ns and latest tap 2.087 ns against 1.5 ns. Clock power against release 1.2's figures was not measured again.
- The held bench, which is locked, lets an unknown output word pass its comparisons (weakness W16). A pair's rotation angle never loaded passed the three-lane restart case with 31 unknown telemetry words (run pairbeta-1). `make pair-beta-bad` runs that case in two states from three random starts, where the RTL passes and the fault fails (run pairbeta-2). At two lanes the lockstep counts unknown bits as differences; three lanes have no lockstep.
- In the three-lane restart case every paired result's `FREQ` has 0 in bits 7:0, so the low partial product of a pair's delay term is 0 there (weakness W17, run pairbeta-3).
- The weaknesses W2, W7, W11, W12, W15, W16 and W17 stand as listed in `doc/design_review.rst`.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-test, the vector checks of both grades and the grade's design description with its bad case, `signoff run --only lock,design,bench,mutants,coverage` at 80 MHz and `--only lock,design,bench` at 100 MHz, the bench's bad cases for the transfer rule, the return deadlines, the nominal return edge and the reset sequences, the review's case S1 from five random starts on release 1.3's and release 1.2's handshakes, release 2.1's cases of the host write at the engine's memory port, the access gaps with their bad case, the take order, the queue drop and the flagged result's theta, each against release 2.0's RTL or model, release 2.2's three-lane restart case against the RTL of fb1a7c5 and in two states against a pair's rotation angle never loaded, the queue occupancy search of two and three lanes with its bad cases, the grade's six and the 80 MHz five worst flush sequences judged against the interface's flush term with the judge's bad cases, the lockstep comparison with release 1.0.2 on release 1.2's runs and with release 1.3 on the held and the grade's runs, with their bad cases, synthesis and its equivalence proof, the flow through placement with the floorplan check, the feed-point check and `signoff run --early` for both configurations, the placed netlist's equivalence to the synthesized one and its bad case, and the scan, four-state, compliance and converter-port checks with their bad cases.

`make signoff` rebuilds every result from a clean checkout to GDS, then runs the timing reports of both grades, the routed netlist's equivalence and its bad case, the lockstep comparisons on the RTL and on the final netlist, the project checks (feed points, scan shift, four states, compliance with its listed miss, routed utilization with its listed miss, converter ports at 8.1 and 6.5 ns, clock reports at both grades, Liberty comparison, four-copy trial, LEF abstract, each with its bad case), the sign-off command on `signoff/cpa_slice.toml` (80 MHz) and on `signoff/cpa_slice_100mhz.toml` (100 MHz), and the power breakdowns of both power runs with the bad case. Its exit code is 0 exactly when every one of those project checks passed. The sign-off command's verdict is its own last line, printed again at the end, and only `SIGNOFF PASS` means signed off; a verdict of FAIL or OPEN does not change the exit code. The bad case of the routed netlist's proof judges the verdict (exit 1 or 2) and that every differing point lies in the changed cell's fan-out, not the suspects that the checker's diagnosis names, which differ from run to run (run eqbad-1). `make handoff` builds the views and runs the Liberty comparison, the four-copy trial and the compliance report. Release 1.3's ECO has been part of the source since commit db3402e, so the build has no ECO stage, and route-14 needed none. Route-10 with the ECO, as signed off, is built by `make signoff` at commit 67261e4.

The project needs the `signoff` command, Verilator, Python 3, OpenROAD-flow-scripts with OpenROAD and KLayout, the sky130A PDK with sky130_fd_sc_hd and the sky130 SRAM macros, and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, correction loops, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and vector generator |
| `tb/`, `tests/` | testbench, scenarios and vectors, scan and four-state harnesses, bad cases for the checks |
| `constraints/` | SDC for the `func` and `shift` modes at 80 MHz and at the 100 MHz grade |
| `flow/` | floorplan, power grid, yield rules, scan, clock tree, routing, the clock tree ECO and view scripts |
| `scripts/` | project checks, the four-copy trial, the Liberty comparison and the feed-point generator |
| `signoff/` | sign-off configurations of both grades, locked limits, generated feed points |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | make includes, scripts and log excerpts that name the team's tools |
