# cpa_slice

`cpa_slice` is a 32-carrier TES bias, nulling and phase-alignment slice for a bolometer-array readout chip. Two lanes each synthesize 16 bias carriers and nuller tones from quarter-wave SRAM tables, demodulate the comb's ADC samples and decimate them, and a shared correction engine servoes each carrier's phase, the comb's cable delay and the nuller amplitudes with a pipelined CORDIC. It runs with 16 core cycles per converter frame, at 80 MHz (5 MS/s) or, in the 100 MHz speed grade of release 2.0, at 6.25 MS/s, with a 50 MHz host link. It is built flat in sky130_fd_sc_hd with six SRAM macros, so that the chip can place four copies unchanged.

![routed layout route-13, the layout of release 2.0, built at commits d56421b and 95a3f64 alike](doc/images/layout.png)

Release 2.0 (commit 95a3f64, layout route-13) is **signed off** at 80 MHz and at the 100 MHz grade. Run full-22, `make -j8 signoff` from a clean clone of 95a3f64 beside the locked files, rebuilt route-13 byte for byte (DEF md5 d15ebbe4), ended `SIGNOFF PASS cpa_slice: 30 passed` and `SIGNOFF PASS cpa_slice_100mhz: 30 passed`, passed every project check of both grades and exited 0. The release runs ended `SIGNOFF PASS cpa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults` (rel-2.0-80) and `SIGNOFF PASS cpa_slice_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults` (rel-2.0-100), on inputs whose hashes equal full-22's but for the GDS's timestamps (`runs/release-2.0.rst`). Release 1.3 (commit 67261e4, layout route-10 with the handshake ECO) was signed off at 80 MHz in runs full-20 and rel-1.3 (`runs/release-1.3.rst`).

Release 2.0's RTL is release 1.3's: synthesized and placed against the grade's 10 ns constraints, no endpoint failed (2,727 endpoints below 0 on route-10 timed at 10 ns, none on the new placement), so no RTL change was called for (`runs/paths-10ns.rst`). The new layout adds supply joins into the SRAM rings and port buffers fixed at their pins. Open beyond the sign-off: the held bench's flush term does not hold at the 100 MHz grade, where the interface gives a longer term from a sweep alone (weakness W10).

Release 1.3 builds from its commit: `git clone` this repository, `git checkout 67261e4`, and run `make signoff` in the clone beside a lock made of that commit's own locked files (its `signoff/*.limits.toml`, `tb/cpa_slice_tb.sv`, `tb/models/` and the twelve `tests/cases/*.hex`), since the later lock holds release 2.0's. Release 1.2 builds the same way from 278b4bc, release 1.1 from aff2a8f and release 1.0.2 from a162167.

Figures of release 2.0 below come from route-13 at commit 95a3f64: the release runs rel-2.0-100 and rel-2.0-80, the clean build full-22 and its project checks, and the flow's reports (`runs/paths-10ns.rst`, section Route-13).

| Target (ss, 1.60 V, 100 C, 5% OCV; hold also at ff) | Limit | 100 MHz grade (`cpa_slice_100mhz`) | 80 MHz (`cpa_slice`) | Run |
|---|---|---|---|---|
| `clk` setup in both modes at ss, tt and ff | slack 0 ns | +0.560 ns | +1.473 ns | rel-2.0-100, rel-2.0-80 |
| hold at ff, both modes | slack 0 ns | +0.065 ns | +0.065 ns | rel-2.0-100, rel-2.0-80 |
| converter ports against the 3.5 ns virtual clock (input setup, hold, output setup) | met | +0.11, +2.14, +1.38 ns at 6.5 ns | +1.01, +3.04, +1.38 ns at 8.1 ns | route-13, checked again in full-22 |
| `clk` insertion delay, slow corner | 3.5 ns | latest register 3.087 ns, mean 2.893 ns | the same tree | full-22 clock report |
| `clk` port registers from the mean | 0.20 ns at 10 ns, 0.25 ns at 12.5 ns | 0.139 ns (0.130 ns in the sign-off command) | 0.139 ns | full-22 clock report, rel-2.0-100 |
| static IR drop per rail | 3% | 0.85% `vccd1`, 0.82% `vssd1` (estimate) | 0.68% `vccd1`, 0.66% `vssd1` (estimate) | rel-2.0-100, rel-2.0-80 |
| workload power | 127.7 mW at 100 MHz, 102.2 mW at 80 MHz | 116.21 mW | 92.76 mW | rel-2.0-100, rel-2.0-80 |
| latency, throughput from the held bench | 25 cycles, 2.000 | 25, 2 at 9.95 ns | 25, 2 | rel-2.0-100, rel-2.0-80 |
| lockstep against release 1.3 at every port in every cycle | equal | 12 of 12 grade runs, RTL and final netlist | 12 of 12 held runs, RTL and final netlist | full-22 |
| lockstep against release 1.0.2 on release 1.2's runs | equal | | 12 of 12 | full-22 |
| Liberty models against the layout | no optimistic arc | 548 arcs at each corner, none optimistic | | full-22 |
| LEF abstract against release 1.0.2 | equal | equal | | full-22 |
| DRC, LVS, antennas, routing | 0 | drc 3 of 3, lvs 11 of 11, antenna and routing passed | the same | rel-2.0-100, rel-2.0-80 |
| cells | 76,000 | 72,676 synthesized | 72,676 | rel-2.0-100, rel-2.0-80 |
| CI | about 20 minutes | `ci: 31 passed, 0 failed` in about 12 min 50 s at 7cbe9a4, with an empty HOME | | ci-22 |

Slack, drop and power on paths through the SRAMs rest on their typical-only views and are estimates.

The signed-off figures of release 1.3 are in `runs/release-1.3.rst` and `runs/signoff.rst`.

## Status

Closed: release 2.0's sign-off at 80 and 100 MHz (runs full-22, rel-2.0-80, rel-2.0-100), the interface and loop specifications, the bit-exact reference model with the core and host periods as parameters, the RTL at two lanes, the self-checking testbench with twelve runs at 80 MHz (locked) and the same twelve runs written for the 100 MHz grade at 9.95 ns, the lockstep of the RTL and of the final netlist against release 1.3 on both sets and against release 1.0.2 on release 1.2's runs, coverage and mutants, constraints for the `func` and `shift` modes at both grades, synthesis with its equivalence proof, the floorplan at the frozen outline, release 1.2's designed `clk` tree rebuilt on the new placement, the supply joins into the SRAM rings (drop 0.75% at the grade's charges), the port buffers fixed at their pins, the routed and filled GDS, scan shift through all eight chains, and the hand-off views (LEF abstract equal to release 1.0.2's, Liberty per corner with no optimistic arc, netlist, SPEF, the SDC of both grades). Release 1.3's ECO is folded into the source, release 1.3's review rows carry the IDs S1 to S5, and the release 2.0 reading adds rows G1 to G4 (`doc/design_review.rst`).

Open:

- At the 100 MHz grade a core reset asserted in the flush of an earlier reset can return up to 57.5 ns after the held bench's flush term, assertion + 5 T + 15 H (sweep seq-5, confirmed on the RTL in five of the six worst sequences, `tests/cases/release-2.0/`). The interface gives the grade assertion + 5 T + 18 H from that sweep alone, with no derivation, and `make grade-flush` (in CI through its bad case) keeps the five misses listed and holds the six sequences to 18 H with at least 2.5 ns to spare (run flush-1, weakness W10). Host resets in a flush were not swept at the grade.
- The grade's twelve bench runs took 45 s of simulation in rel-2.0-100, over the 40 s above which the sign-off command notes that gatesim and mutants slow down.
- The held bench's dropped-frame check is looser at the grade (weakness W13); the lockstep covers the telemetry port in every cycle.
- Release 1.2's own clock targets stay missed on route-13 (clock report of full-22): spread 0.376 ns against 0.30 ns, routed arrival up to 0.251 ns after the estimate against 0.1 ns, latest tap 2.147 ns against 1.5 ns. Clock power against release 1.2's figures was not measured again.
- The weaknesses W2, W7, W11 and W12 stand as listed in `doc/design_review.rst`.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's self-test, the vector checks of both grades and the grade's design description with its bad case, `signoff run --only lock,design,bench,mutants,coverage` at 80 MHz and `--only lock,design,bench` at 100 MHz, the bench's bad cases for the transfer rule, the return deadlines, the nominal return edge and the reset sequences, the review's case S1 from five random starts on release 1.3's and release 1.2's handshakes, the grade's six worst flush sequences judged against the grade's term with the judge's bad cases, the lockstep comparison with release 1.0.2 on release 1.2's runs and with release 1.3 on the held and the grade's runs, with their bad cases, synthesis and its equivalence proof, the flow through placement with the floorplan check, the feed-point check and `signoff run --early` for both configurations, the placed netlist's equivalence to the synthesized one and its bad case, and the scan, four-state, compliance and converter-port checks with their bad cases.

`make signoff` rebuilds every result from a clean checkout to GDS, then runs the timing reports of both grades, the routed netlist's equivalence and its bad case, the lockstep comparisons on the RTL and on the final netlist, the project checks (feed points, scan shift, four states, compliance, converter ports at 8.1 and 6.5 ns, clock reports at both grades, Liberty comparison, four-copy trial, LEF abstract, each with its bad case), the sign-off command on `signoff/cpa_slice.toml` (80 MHz) and on `signoff/cpa_slice_100mhz.toml` (100 MHz), and the power breakdowns of both power runs with the bad case. Its exit code is 0 exactly when every one of those project checks passed. The sign-off command's verdict is its own last line, printed again at the end, and only `SIGNOFF PASS` means signed off; a verdict of FAIL or OPEN does not change the exit code. The bad case of the routed netlist's proof judges the verdict (exit 1 or 2) and that every differing point lies in the changed cell's fan-out, not the suspects that the checker's diagnosis names, which differ from run to run (run eqbad-1). `make handoff` builds the views and runs the Liberty comparison, the four-copy trial and the compliance report. Release 1.3's ECO has been part of the source since commit db3402e, so the build has no ECO stage. Route-10 with the ECO, as signed off, is built by `make signoff` at commit 67261e4.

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
